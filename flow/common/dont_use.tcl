# cells the flow never picks: the platform's thin cells, scan flops and clock gates (placed on purpose), and DFFHQx4 (no scan twin)
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
foreach pattern $dont_use_cells {
  set_dont_use [get_lib_cells */$pattern]
}
