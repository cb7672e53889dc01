# Yosys synthesis of one level, flattened, mapped to the kit at SS
yosys -import

set level $::env(LEVEL)
set out $::env(OUT_DIR)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# Liberty views at SS
set vt_tags {LVT L RVT R SLVT SL}
set liberty_files {}
foreach vt $::env(SYNTH_VT) {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend liberty_files {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  lappend liberty_files {*}[glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
set flop_vt [lindex $::env(SYNTH_VT) 0]
set flop_tag [dict get $vt_tags $flop_vt]
set flop_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${flop_vt}_SS_nldm_*.lib]
set macro_liberty {}
foreach macro $::env(MACROS) {
  lappend macro_liberty $lib_dir/$macro.lib
}

foreach file [concat $liberty_files $macro_liberty] {
  read_liberty -lib -overwrite $file
}

# RTL
set slang_args [list --top $level --ignore-assertions]
foreach dir $::env(RTL_INCLUDES) {
  lappend slang_args -I$dir
}
foreach module $::env(BLACKBOXES) {
  lappend slang_args --blackboxed-module $module
}
if {[info exists ::env(SYNTH_PARAMETERS)]} {
  foreach parameter $::env(SYNTH_PARAMETERS) {
    lappend slang_args -G $parameter
  }
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $level

# Assertions
# The RTL's design rules are dropped before any optimization, so that an edit to an assertion leaves the netlist
# as it was. Kept until mapping, they changed how logic was shared and moved the cell count by 63.
yosys proc
chformal -remove

# Register names
# Each register's own wire is marked, so that it stays the name of its net through optimization and later names
# its flops, where a port or parent wire of the same net would otherwise win.
setattr -set register_output 1 {t:$dff %co1:+[Q] w:* %i}

# Generic synthesis
# Adders stay generic gates with a Kogge-Stone carry, since the kit's full-adder cells are slow at SS.
synth -top $level -flatten -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge
splitnets
yosys rename -wire t:*DFF*

# Local clock gates
# Port registers stay on the ungated branch: an ICG adds 120 to 150 ps of insertion at SS and would move
# them away from the registers across the boundary.
select -set port_registers i:* {%co1:+[D]} o:* {%ci1:+[Q]} %u t:*DFF* %i

# Flops kept off local gates
# Only flops on the clock nets of CLOCK_GATE_CLOCKS (every clock if empty) and outside the instances of
# CLOCK_GATE_EXCLUDE get a local gate. A flop behind a regional gate would otherwise get a second ICG in series,
# and the regional gates' own enable logic must see every clock edge. clockgate takes no partial selection, so the
# other flops lose their enables first.
select -set ungated_flops @port_registers
if {[llength $::env(CLOCK_GATE_CLOCKS)]} {
  select -set other_clocks t:*DFF*
  foreach clock $::env(CLOCK_GATE_CLOCKS) {
    select -set other_clocks @other_clocks w:$clock {%x:+[C]} %d
  }
  select -set ungated_flops @ungated_flops @other_clocks %u
}
foreach instance $::env(CLOCK_GATE_EXCLUDE) {
  select -set ungated_flops @ungated_flops n:$instance.* t:*DFF* %i %u
}
dffunmap -ce-only @ungated_flops
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

# Flip-flops
# Only flops with a scan twin are used, so the scan stage can swap every one for an SDFH cell.
set flop_args {}
foreach cell {DFFASRHQNx1 DFFHQNx3 DFFHQx4 DFFLQNx1 DFFLQNx2 DFFLQNx3 DFFLQx4 DHLx1 DHLx2 DHLx3 DLLx1 DLLx2 DLLx3} {
  lappend flop_args -dont_use ${cell}_ASAP7_75t_$flop_tag
}
dfflibmap -liberty $flop_liberty {*}$flop_args
opt

# Logic mapping
set abc_constraints $out/abc.constr
set file [open $abc_constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_$flop_tag"
puts $file "set_load 3.9"
close $file

set abc_args {}
foreach file $liberty_files {
  lappend abc_args -liberty $file
}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL* *DC_ASAP7*} {
  lappend abc_args -dont_use $pattern
}
setundef -zero
abc -D $::env(ABC_DELAY_PS) -constr $abc_constraints {*}$abc_args

# Constants and bit-level nets
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$flop_tag H -locell TIELOx1_ASAP7_75t_$flop_tag L

# Parameters come off the hardened blocks' instances, which are built with their defaults, since OpenROAD's
# netlist reader does not take them.
foreach module $::env(BLACKBOXES) {
  foreach parameter $::env(BLACKBOX_PARAMETERS) {
    setparam -unset $parameter t:$module
  }
}

# Netlist and reports
set stat_args {}
foreach file [concat $liberty_files $macro_liberty] {
  lappend stat_args -liberty $file
}
tee -o $out/synth_check.txt check -assert -mapped
tee -o $out/synth_stat.txt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
