# KATSURA-BF synthesis for sky130hd at ss, 100 C, 1.60 V
yosys -import

set top $::env(DESIGN)
set slow_lib $::env(SLOW_LIB)
set out_dir $::env(SYNTH_DIR)

# Flops without a mux-D scan twin, and the platform's reserved cells
set dont_use {}
foreach cell {*edfxtp* *edfxbp* *probe* *lpflow*} {
  lappend dont_use -dont_use sky130_fd_sc_hd__$cell
}

# Kit cells and macros as black boxes, then the RTL
# The wrappers hand the macros a simulation parameter that their Liberty views lack.
proc read_design {args} {
  read_liberty -lib $::slow_lib
  foreach lib $::env(MACRO_LIBS) {
    read_liberty -lib $lib
  }
  read_slang --top $::top {*}$args -G DOPPLER_HYPS=$::env(DOPPLER_HYPS) -Wno-error=undefined-param-override \
    {*}$::env(RTL_FILES)
  hierarchy -check -top $::top
  chformal -remove
  delete {t:$print}
}

# Flops, then logic for the stage budget rather than for area, since the arithmetic sets the clock
set constr [open $out_dir/abc.constr w]
puts $constr "set_driving_cell sky130_fd_sc_hd__buf_1"
puts $constr "set_load 5"
close $constr
proc map_cells {} {
  dfflibmap -liberty $::slow_lib {*}$::dont_use
  opt
  setundef -zero
  abc -D $::env(ABC_DELAY_PS) -liberty $::slow_lib -constr $::out_dir/abc.constr {*}$::dont_use \
    -script "+strash;dch;map -B 0.9 {D};topo;stime -c;buffer -c;upsize -c {D};dnsize -c {D}"
  opt_clean -purge
}

proc logic_cells {module} {
  set found [tee -q -s result.string select -count $module/t:sky130_fd_sc_hd__* $module/t:sky130_fd_sc_hd__buf_* %d \
    $module/t:sky130_fd_sc_hd__clkbuf_* %d $module/t:sky130_fd_sc_hd__conb_* %d]
  regexp {(\d+) objects} $found -> count
  return $count
}

# Flat netlist
read_design
synth -top $top -flatten -noabc
opt_clean -purge
splitnets
renames -wire t:*DFF*
map_cells
splitnets
hilomap -singleton -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
insbuf -buf sky130_fd_sc_hd__buf_4 A X
check -assert -mapped

tee -q -o $out_dir/stat.rpt stat -liberty $slow_lib
write_verilog -noattr -noexpr -nohex -nodec $out_dir/$top.v
set flat_cells [logic_cells $top]

# Logic cells by unit, with each unit kept whole and its wrappers of macros, clock cells and synchronizers left in
# the top level
design -reset
read_design --keep-hierarchy
set units {}
foreach line [split [tee -q -s result.string ls] \n] {
  if {[regexp "^\\s+((\\w+)\\\$$top\\.(u_\\w+))\$" $line -> module kind unit] &&
      ![regexp {^(sram_|clock_|reset_sync|sync_2ff)} $kind]} {
    dict set units $unit $module
    setattr -mod -set keep_hierarchy 1 $module
  }
}
synth -top $top -flatten -noabc
map_cells

set report [open $out_dir/units.rpt w]
puts $report [format "%-12s %-28s %12s" unit module "logic cells"]
set total 0
foreach unit [lsort [dict keys $units]] {
  set module [dict get $units $unit]
  set count [logic_cells $module]
  incr total $count
  puts $report [format "%-12s %-28s %12d" $unit [lindex [split $module \$] 0] $count]
}
set count [logic_cells $top]
incr total $count
puts $report [format "%-12s %-28s %12d" "top level" "wrappers and glue" $count]
puts $report [format "%-12s %-28s %12d" total "" $total]
puts $report [format "%-12s %-28s %12d" "flat netlist" "" $flat_cells]
close $report
