# slow and fast corners of each Vt
suppress_message STA 1212
define_corners slow fast
set library_dir $::env(PLATFORM_DIR)/lib/NLDM
set releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib}
foreach {corner tag} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach {group release} $releases {
      read_liberty -corner $corner $library_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$release
    }
  }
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
