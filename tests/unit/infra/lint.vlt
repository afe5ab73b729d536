`verilator_config
// kit cell and macro models are not ours to lint
lint_off -file "*/ihp-sg13g2/libs.ref/*"
