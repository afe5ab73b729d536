# ----------------------------------------------------------------------------
# eco1_nets.txt  Nets of release 1.1 that carry terms of ECO 1
# ----------------------------------------------------------------------------
# term             net        (doc/plan.rst, section 9; checked by derive_patch.py)
event_resync       _017582_
fab_edge_next_n    _022169_
write_status       _020989_
write_enable       _022322_
read_load_n        _020921_
select_id_n        _021720_
select_status      _021122_
select_enable      _021123_
hwdata_6           net4556
