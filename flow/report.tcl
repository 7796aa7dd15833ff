# Placement reports in the functional mode
source flow/setup.tcl
load_stage 3_place func
estimate_parasitics -placement

# Logic cells by unit, buffers and ties aside
proc unit_of {name} {
    set parts [split [string map {\\ {}} $name] .]
    if {[llength $parts] == 1} {
        return top
    }
    if {[string match g_* [lindex $parts 0]] && [llength $parts] > 2} {
        return [join [lrange $parts 0 1] .]
    }
    return [lindex $parts 0]
}
set units [dict create]
set flops [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^sg13g2_(buf|dlygate|tie|fill|decap)} $master]} {
        continue
    }
    set unit [unit_of [$inst getName]]
    dict incr units $unit
    if {[string match sg13g2_sdf* $master]} {
        dict incr flops $unit
    }
}
set total 0
puts [format "%-28s %8s %8s" unit cells flops]
foreach unit [lsort [dict keys $units]] {
    set count [dict get $units $unit]
    set total [expr {$total + $count}]
    puts [format "%-28s %8d %8d" $unit $count [expr {[dict exists $flops $unit] ? [dict get $flops $unit] : 0}]]
}
puts [format "%-28s %8d" total $total]

report_design_area
report_cell_usage

# Timing over both corners; each report names the corner of its worst path
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 3
report_checks -path_delay min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Power for the grid at the slow corner, with an activity of 0.2 on every input
set_power_activity -input -activity 0.2
report_power -scene slow

# Congestion
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUST_M2)
set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUST_M3)
set_global_routing_layer_adjustment Metal4-Metal5 $::env(GRT_ADJUST_UPPER)
global_route -allow_congestion -verbose -congestion_report_file $build/3_place_congestion.rpt
