-f rtl/files.f
model/erb_ref_pkg.sv
tb/jota_erb_tb.sv
