# settings and sources
set settings [dict create threads 1 blackbox {}]
set sources {}
foreach word $argv {
    if {[regexp {^([a-z_]+)=(.*)$} $word -> name value]} {
        dict set settings $name $value
    } else {
        lappend sources $word
    }
}
foreach name {top kit libs sdc out} {
    if {![dict exists $settings $name]} {
        error "synth.tcl: no $name= given"
    }
}
set top [dict get $settings top]
set libs [dict get $settings libs]
set out [dict get $settings out]
file mkdir $out

# libraries by kit
switch [dict get $settings kit] {
    ihp {
        set cell_lib $libs/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
        set macro_libs [lsort [glob $libs/sg13g2_sram/lib/*_slow_1p08V_125C.lib]]
        set tech_lef $libs/sg13g2_stdcell/lef/sg13g2_tech.lef
        set lefs [list $libs/sg13g2_stdcell/lef/sg13g2_stdcell.lef {*}[lsort [glob $libs/sg13g2_sram/lef/RM_IHPSG13_*.lef]]]
        set clock_gates sg13g2_*lgcp_*
        # scan flops and delay cells are left to the layout flow, which swaps in the first and repairs hold with the second
        set barred {sg13g2_IOPad* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_sighold sg13g2_sdf* sg13g2_dlygate*}
    }
    sky130 {
        set cell_lib $libs/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
        set macro_libs [lsort [glob $libs/sky130_sram_macros/lib/sky130_sram_*_TT_1p8V_25C.lib]]
        set tech_lef $libs/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
        set lefs [list $libs/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef {*}[lsort [glob $libs/sky130_sram_macros/lef/sky130_sram_*.lef]]]
        set clock_gates sky130_fd_sc_hd__*dlclkp_*
        set barred {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__decap_* sky130_fd_sc_hd__tapvpwrvgnd_* sky130_fd_sc_hd__diode_* sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__macro_sparecell sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__clkdlybuf*}
    }
    default {
        error "synth.tcl: kit is ihp or sky130"
    }
}

# the macros come last, so that the cells set the units
read_liberty $cell_lib
read_liberty {*}$macro_libs
read_lef -tech $tech_lef
read_lef {*}$lefs
set_dont_use -quiet $barred
set_thread_count [dict get $settings threads]

# registers as written, for the register-level check at sign-off
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set boxes {}
foreach module [dict get $settings blackbox] {
    lappend boxes -blackbox $module
}
read_rtl -top $top {*}$boxes {*}$sources
read_sdc -read_dir /opt/signoff [dict get $settings sdc]

# an always-open clock gate would otherwise be removed
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ $clock_gates"]
if {[llength $gates]} {
    set_dont_touch $gates
}

synthesize -stages $out/stages
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 -format end > $out/endpoints.txt
report_checks -path_count 5 > $out/paths.txt
report_cell_usage -flat > $out/cells.txt
report_memories > $out/memories.txt
report_self_check > $out/self_check.txt
write_register_record $out/registers.tsv

# figures for the area table, with macros and hardened blocks apart from the cells
set cells 0
set buffers 0
set cell_area 0.0
set macros 0
set macro_area 0.0
set blocks 0
foreach cell [get_cells *] {
    set area [get_property $cell area]
    if {$area eq ""} {
        incr blocks
    } elseif {[get_property $cell is_macro]} {
        incr macros
        set macro_area [expr {$macro_area + $area}]
    } else {
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[get_property $cell is_buffer]} {
            incr buffers
        }
    }
}
set flops 0
foreach cell [all_registers -cells -edge_triggered] {
    if {![get_property $cell is_macro]} {
        incr flops
    }
}
set figures [open $out/figures.txt w]
puts $figures "cells $cells"
puts $figures "buffers $buffers"
puts $figures "flops $flops"
puts $figures [format "cell_area_um2 %.1f" $cell_area]
puts $figures "macros $macros"
puts $figures [format "macro_area_um2 %.1f" $macro_area]
puts $figures "blocks $blocks"
puts $figures [format "worst_slack_ns %.3f" [worst_slack -max]]
puts $figures [format "total_negative_slack_ns %.3f" [total_negative_slack -max]]
close $figures

write_netlist $out/synth.v
