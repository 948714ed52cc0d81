# Synthesis of emgc_chip: yosys -c flow/synth.tcl, with DESIGN_JSON and FLOW_OUT set by flow.mk
yosys -import
package require json

set out $::env(FLOW_OUT)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cells_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

set handle [open $::env(DESIGN_JSON)]
set design [json::json2dict [read $handle]]
close $handle
set top [dict get $design top]

# Kit views as black boxes
read_liberty -lib $cells_lib
read_liberty -lib $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro [dict get $design macros] {
  read_liberty -lib $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# RTL
set slang_args [list --top $top --keep-hierarchy]
foreach folder [dict get $design inc] { lappend slang_args -I $folder }
if {[dict exists $design defines]} {
  foreach define [dict get $design defines] { lappend slang_args -D $define }
}
read_slang {*}$slang_args {*}[dict get $design files]
hierarchy -check -top $top

# Generic synthesis, one module at a time. These are the steps of Yosys's synth script, with two
# changes so that every register of the RTL keeps a register of its own name for the rtl proof:
# - -keepdc on the optimizers: a register without a reset whose input is a constant (the temporal
#   levels' slot registers) was replaced by that constant, as its undefined start was taken as a
#   free choice;
# - -nordff on memory: a register after a case table (the lane coder's state-transition table,
#   which proc made a ROM) was merged into the ROM's read port and came back as an unnamed
#   register that the RTL does not have.
yosys proc
check
opt_expr -keepdc
opt_clean
check
opt -nodffe -nosdff -keepdc
fsm
opt -keepdc
wreduce -keepdc
peepopt
opt_clean
alumacc
share
opt -keepdc
memory -nomap -nordff
opt_clean
opt -fast -full -keepdc
memory_map
opt -full -keepdc
techmap
opt -fast -keepdc
abc
opt -fast -keepdc
hierarchy -check
check
chformal -remove
delete t:\$print
renames -wire
opt -purge -keepdc

# Mapping at the slow corner. The pads must never stand in for buffers, the clock gates are kept for
# the wrappers and the tree alone, and the bus keeper is no logic cell.
set dont_use {}
foreach cell {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold} {
  lappend dont_use -dont_use $cell
}
dfflibmap -liberty $cells_lib {*}$dont_use
opt -keepdc
setundef -zero

# ABC maps for delay with the area script's sequence, which gave faster logic on this kit than the
# speed script. Period in ps from the core clock of the design file.
set period_ps [expr {round([dict get [lindex [dict get $design clocks] 0] period_ns] * 1000)}]
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell sg13g2_buf_4"
puts $constraints "set_load 6.0"
close $constraints
abc -liberty $cells_lib {*}$dont_use -constr $out/abc.constr -D $period_ps \
  -script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"
splitnets
opt_clean -purge

# Cells by unit
tee -o $out/synth_cells.txt stat -liberty $cells_lib -top $top

# Flat netlist for layout. The slash separator gives the instance paths that the constraints name.
flatten -separator /
opt_clean -purge
hilomap -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
check -assert -mapped
tee -o $out/synth_stat.txt stat -liberty $cells_lib
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
