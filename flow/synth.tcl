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
synth_ecp5 -top $top {*}$options
tee -o $out.stat stat
write_json $out.json
