# Synthesis

yosys -import
source flow/platform.tcl
source flow/$::env(LEVEL).tcl

set out_dir $::env(BUILD_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir
set libs [concat [cell_libs slow] $sram_libs]

# Read cells and macros as black boxes
read_liberty -overwrite -setattr liberty_cell -lib {*}$libs

# Elaborate, package first
set slang_args [list -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $top]
foreach module $blackbox_modules {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# Keep the units apart
foreach pattern $kept_modules {
  setattr -mod -set keep_hierarchy 1 $pattern
}

# Coarse and fine generic synthesis
# Keep flops out of memory read ports. A read pointer merged into its port comes
# back from memory_map as an unnamed copy, which the rtl check cannot pair.
synth -top $top -flatten -nordff -run :fine
synth -top $top -run fine:check -noabc
opt -purge

# Name each register after the signal it drives, for constraints and equivalence
yosys rename -wire -suffix _reg {t:$_*DFF*}

# Gate register groups before flop mapping. Registers loaded straight from an input pin
# stay ungated, because their gate would sit ahead of its own subtree, about 180 ps before
# the registers' clock, which the pin's budget cannot give (ing_valid at -75 ps in run P9).
# Their enables become muxes first: a selection on clockgate itself skips every module
# that it selects only in part, which left the whole ingress ungated in run P13.
set gate_min_flops 8
if {[info exists ungated_enables]} {
  foreach enable $ungated_enables {
    dffunmap -ce-only w:$enable {%co1:+[E]} w:$enable %d
  }
}
clockgate -pos $clock_gate_cell ENA:CLK:GCLK -tie_lo SE -min_net_size $gate_min_flops

# Map flops to the first flavour, scan twins only
set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty [flop_lib slow] {*}$dont_use_args -dont_use SDF*
opt

# Map logic with no adder map, for delay
setundef -zero
set constraints_file $out_dir/abc.constr
set handle [open $constraints_file w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.898"
close $handle
set map_args {}
foreach lib [cell_libs slow] {
  foreach vt $map_vt_tags {
    if {[string match *_${vt}VT_* $lib]} {
      lappend map_args -liberty $lib
    }
  }
}
set period_ps 888.889
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$map_args {*}$dont_use_args \
  -dont_use SDF* -constr $constraints_file -D $period_ps
splitnets
opt_clean -purge

# Tie constants and buffer feedthroughs
hilomap -singleton -hicell {*}$tie_hi_cell H -locell {*}$tie_lo_cell L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# Report and write
tee -o $report_dir/synth_check.txt check -assert -mapped
set liberty_args {}
foreach lib $libs {
  lappend liberty_args -liberty $lib
}
tee -o $report_dir/synth_stat.txt stat -top $top {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v
