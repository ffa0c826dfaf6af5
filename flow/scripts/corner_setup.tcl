# slow and fast corners of each Vt
suppress_message STA 1212
define_corners slow fast
source $::env(FLOW_SCRIPTS)/liberty.tcl
foreach {corner tag} {slow SS fast FF} {
  read_cell_libraries $tag {LVT RVT SLVT} -corner $corner
}

source $::env(FLOW_SCRIPTS)/wire_rc.tcl

# Once the tree stands, the port budgets count from the register nearest the mean
# clock arrival, which the SDC picks from the parasitics loaded when it is read.
# Before the tree the SDC is read here; after it, each stage loads its parasitics
# first and then calls read_constraints. Read ahead of any parasitics, the SDC
# picked a register 18.6 ps before the slow corner's mean on the routed tile of
# run 031, and the flow read the input budgets' setup that much better than
# sign-off did.
proc read_constraints {} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  unset_case_analysis [get_ports scan_en]
}
if {!$::env(CLOCK_TREE_BUILT)} {
  read_sdc $::env(SDC)
  unset_case_analysis [get_ports scan_en]
}

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
