# Link the withdrawn-macro netlist against the flow's views; this must fail

set here [file dirname [file normalize [info script]]]
source $here/../../../flow/platform.tcl
source $here/../../../flow/lib/tech.tcl

flow_read_technology
read_verilog $here/withdrawn.v
link_design withdrawn_macro
puts "linked withdrawn_macro"
