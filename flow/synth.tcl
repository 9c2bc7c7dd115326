# Synthesis of rdm at SS
yosys -import

set kit $::env(KIT_DIR)
set out $::env(FLOW_DIR)
set corner $::env(SYNTH_CORNER)

# Collect SS views, first Vt first
set libs {}
foreach vt $::env(SYNTH_VT) {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        lappend libs {*}[glob $kit/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib]
    }
}
set flop_lib [glob $kit/asap7sc7p5t_SEQ_[lindex $::env(SYNTH_VT) 0]VT_${corner}_nldm_*.lib]
set macro_libs [list $kit/fakeram_256x128.lib $kit/fakeram7_128x64.lib]

set lib_args {}
foreach lib $libs { lappend lib_args -liberty $lib }
set dont_use_args {}
foreach cell $::env(SYNTH_DONT_USE) { lappend dont_use_args -dont_use $cell }

# Read cells and SRAMs as black boxes
puts "synth: reading [llength $libs] SS Liberty files and the SRAM views"
read_liberty -overwrite -setattr liberty_cell -lib {*}$libs {*}$macro_libs

# Read the RTL
puts "synth: reading [llength $::env(RTL_FILES)] RTL files"
read_slang -D SYNTHESIS --ignore-assertions --top $::env(DESIGN) {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $::env(DESIGN)

# Elaborate flat
# Keep don't-care power-up values in every optimization (-keepdc) and recode no
# state machine. Otherwise Yosys drops flops whose input is constant once loaded,
# merges flops with equal inputs and re-encodes state registers, and the rtl
# proof can no longer pair them with the RTL's registers.
puts "synth: elaborating flat"
yosys proc
check
flatten
opt_expr -keepdc
opt_clean
check
opt -nodffe -nosdff -keepdc
opt -keepdc
wreduce -keepdc
peepopt
opt_clean
alumacc
share
opt -keepdc
memory -nomap
opt_clean

# Map to generic gates with the adder map, without ABC
opt -fast -full -keepdc
memory_map
opt -full -keepdc
techmap -map +/techmap.v -map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -fast -keepdc
hierarchy -check -top $::env(DESIGN)
check
chformal -remove
delete t:\$print

# Name flops after their outputs
yosys rename -wire -suffix _reg t:*DFF*
opt -purge -keepdc

# Map flops to scan-twinned cells
puts "synth: mapping flops"
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt
setundef -zero

# Map logic for delay at the clock period
puts "synth: mapping logic with ABC at $::env(SYNTH_PERIOD_PS) ps"
set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_[lindex $::env(SYNTH_VT) 0]"
puts $handle "set_load 3.898"
close $handle
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$lib_args {*}$dont_use_args \
    -constr $constraints -D $::env(SYNTH_PERIOD_PS)

# Tidy nets and constants
splitnets
opt_clean -purge
set first [lindex $::env(SYNTH_VT) 0]
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$first H -locell TIELOx1_ASAP7_75t_$first L
insbuf -buf BUFx2_ASAP7_75t_$first A Y
opt_clean -purge

# Report and write
puts "synth: writing $out/synth.v"
tee -o $out/synth_check.txt check
check -assert -mapped
tee -q -o $out/synth_stat.json stat -json {*}$lib_args -liberty [lindex $macro_libs 0] -liberty [lindex $macro_libs 1]
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
