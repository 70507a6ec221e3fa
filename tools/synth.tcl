# gatesyn script for either level; make passes the design in SYNTH_* variables

source [file join [file dirname [file normalize [info script]]] .. flow platform.tcl]

# A release's own cell settings, read over the platform's lists
if {[info exists ::env(SYNTH_SETTINGS)] && $::env(SYNTH_SETTINGS) ne ""} {
  source $::env(SYNTH_SETTINGS)
}

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set sdc [expr {[info exists ::env(SYNTH_SDC)] ? $::env(SYNTH_SDC) : ""}]
set sources $::env(SYNTH_SOURCES)
set blackboxes [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : ""}]
set box_libs [expr {[info exists ::env(SYNTH_BOX_LIBS)] ? $::env(SYNTH_BOX_LIBS) : ""}]
file mkdir $out/reports

set_thread_count $::env(SYNTH_THREADS)

# libraries
# The first file sets the time unit, so the cells (ps) go before the macros (ns).
read_liberty -dont_use $platform_synthesis_dont_use {*}$platform_cell_libs(SS) {*}$platform_macro_libs {*}$box_libs
read_lef $platform_tech_lef {*}$platform_cell_lefs {*}$platform_macro_lefs
set_tie_cells -low $platform_tie_low -high $platform_tie_high

# registers as written
# The sign-off's RTL check pairs registers by name and value, so none may be
# dropped, joined or inverted, and this must come before the link.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources
set box_options {}
foreach box $blackboxes { lappend box_options -blackbox $box }
read_rtl -top $top -include rtl {*}$box_options {*}$sources
link_design $top

# clock gates of the RTL
# Gates that the RTL instantiates stay as they are, and the tree builder
# balances behind them later.
set gates [get_cells -hierarchical -quiet -filter {ref_name =~ ICG*}]
if {[llength $gates]} { set_dont_touch $gates }
puts "clock gates kept: [llength $gates]"

if {$sdc ne ""} {
  read_sdc -read_dir /opt/signoff $sdc
}

synthesize -stages $out/stages

write_netlist $out/synth.v
report_results > $out/reports/results.txt
report_cell_usage > $out/reports/cell_usage.txt
report_estimate > $out/reports/estimate.txt
report_checks -path_count 10 > $out/reports/paths.txt
report_self_check > $out/reports/self_check.txt
write_register_record $out/reports/registers.tsv
