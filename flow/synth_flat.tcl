# Flat synthesis, shared by the netlist and the unit report
set top $::env(DESIGN)
set slow_lib $::env(SLOW_LIB)
set out_dir $::env(SYNTH_DIR)

# Flops without a mux-D scan twin, and the platform's reserved cells
# and2_0 also: abutting the right edge of 14 other cells (o21ai_0 and o21ai_1, buf_1, a21boi_0 among them), its
# nitride poly cut leaves a gap under the 0.27 um of npc.2 (scripts/npc_abutment.py on the kit's cell GDS). Run
# signoff-m left one such marker at katsura_bf_h4, an o21ai_0 beside an and2_0 put there by the tree step's
# legalization. and2_1 has the same footprint and no such pair. Every flow step's dont-use list names it too.
set dont_use {}
foreach cell {*edfxtp* *edfxbp* *probe* *lpflow* and2_0} {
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

  # Each matched-filter lane keeps its own restart flops. Merged, one flop in the last lane drove the
  # accumulator selects of every lane across the band (run trial-h4).
  setattr -set keep 1 w:u_mf.*first_delayed %ci1 t:\$dff %i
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
