yosys -import

set top      $::env(FLOW_TOP)
set out      $::env(FLOW_OUT)
set options  $::env(FLOW_SYNTH_OPTS)

# READ
read_verilog -lib -specify +/lattice/cells_sim_ecp5.v +/lattice/cells_bb_ecp5.v
foreach file $::env(FLOW_SOURCES) {
    read_verilog -defer -I $::env(FLOW_INCLUDE) $file
}
set parameters {}
foreach {name value} $::env(FLOW_PARAMS) {
    lappend parameters -chparam $name $value
}
hierarchy -check -top $top {*}$parameters

# ELABORATE
# Flatten by hand so that every flattened cell keeps the instance path of its
# unit, which the utilization report needs.
yosys proc
flatten -scopename

# MAP
# In the sources of FLOW_LUT_ALU_RTL, adders and compares of up to
# FLOW_LUT_ALU bits become LUT logic instead of carry chains, because nextpnr
# adds a feed cell at each end of every chain. The canceller, guard and solver
# keep their chains, which their critical paths are built on.
synth_ecp5 -top $top {*}$options -run begin:map_gates
set sources {}
foreach source $::env(FLOW_LUT_ALU_RTL) {
    lappend sources a:src=*$source*
}
select -set lut_alu_rtl {*}$sources
techmap -map +/techmap.v t:\$alu r:Y_WIDTH<=$::env(FLOW_LUT_ALU) %i @lut_alu_rtl %i
synth_ecp5 -top $top {*}$options -run map_gates:
tee -o $out.stat stat
write_json $out.json
