set options [dict merge {vts {L SL} blackboxes {} block_libs {} block_lefs {} include {} resets {} threads 8 effort medium} $argv]
set top [dict get $options top]
set out [dict get $options out]
set kit [dict get $options kit]
file mkdir $out

set_thread_count [dict get $options threads]

# LIBRARIES
# The first library sets the units (ps, fF), so standard cells come first and macros last.
set lib_dir $kit/lib/NLDM
set vt_names {L LVT SL SLVT R RVT}
set libs {}
foreach vt [dict get $options vts] {
  set name [dict get $vt_names $vt]
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    lappend libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${name}_SS_nldm_*.lib*]
  }
}
# The register file's slow view holds its typical tables, which the partition's constraints derate by 10%.
lappend libs $lib_dir/fakeregfile_64x64_SS.lib {*}[dict get $options block_libs]

foreach lib $libs {
  read_liberty $lib
}
set listing [open $out/liberty.txt w]
puts $listing [join $libs \n]
close $listing

read_lef -tech $kit/lef/asap7_tech_1x_201209.lef
foreach vt [dict get $options vts] {
  read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $kit/lef/fakeregfile_64x64.lef
foreach lef [dict get $options block_lefs] {
  read_lef $lef
}

# CELLS
# Scan flops come in after the floorplan, so synthesis takes no scan flop, no flop without a scan twin
# (DFFHQx4, DFFLQx4) and no latch.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQx4_* DHLx* DLLx*}

# Flops take the first threshold only.
foreach vt [lrange [dict get $options vts] 1 end] {
  set_dont_use DFF*_ASAP7_75t_$vt
}

# REGISTERS
# Keep every register of the RTL, with its own polarity, so the layout's checks can pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set resets [dict get $options resets]
if {[llength $resets]} {
  set_reset_inputs $resets
}

# SOURCES
set read_options [list -top $top]
foreach dir [dict get $options include] {
  lappend read_options -include $dir
}
foreach box [dict get $options blackboxes] {
  lappend read_options -blackbox $box
}
read_rtl {*}$read_options {*}[dict get $options files]

# CONSTRAINTS
set sdc [dict get $options sdc]
read_sdc -read_dir /opt/signoff $sdc
file copy -force $sdc $out/$top.sdc

# An always-enabled clock gate is kept only when it is untouchable.
set gates [get_cells -hierarchical -quiet *u_icg]
if {[llength $gates]} {
  set_dont_touch $gates
}

# SYNTHESIS
synthesize -goal area -effort [dict get $options effort] -stages $out/stages

write_netlist $out/$top.v
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_cell_usage > $out/cell_usage.txt

# CELL COUNTS
set counts [dict create total 0 L 0 SL 0 R 0 macro 0 other 0]
foreach cell [get_cells *] {
  set ref [get_property $cell ref_name]
  if {[regexp {_ASAP7_75t_(L|SL|R)$} $ref -> vt]} {
    dict incr counts $vt
  } elseif {[string match fakeregfile_* $ref] || $ref in [dict get $options blackboxes]} {
    dict incr counts macro
  } else {
    dict incr counts other
  }
  dict incr counts total
}
set cells [expr {[dict get $counts total] - [dict get $counts macro]}]
set slvt_share [expr {$cells ? 100.0 * [dict get $counts SL] / $cells : 0}]

set report [open $out/cells.txt w]
puts $report "total $cells"
foreach key {L SL R other macro} {
  puts $report "$key [dict get $counts $key]"
}
puts $report [format "slvt_pct %.1f" $slvt_share]
close $report

if {$slvt_share > 35} {
  flow_warning [format "SLVT is %.1f%% of the cells of %s, over the cap of 35%%" $slvt_share $top]
}
