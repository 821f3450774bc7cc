# Nets held to a layer range by the router's per-net setting
proc route_on_layers {nets layers} {
    set_net_routing -layers $layers [get_nets $nets]
}

# Nets of the per-net setting whose routed wire leaves their layer range
# The router keeps that range only as far as it can and then warns (DRT-9860), so the stages ask
# for the nets after each detailed route. Any line of the report that is not understood stops the
# stage, because a skipped line could hide a net.
proc nets_off_layers {} {
    with_output_to_variable text {report_net_routing -violators}
    set nets {}
    set counted ""
    foreach line [split [string trim $text] \n] {
        if {[regexp {^net\s+layers\s+off_layers\s+length\s+least\s+greatest\s+group\s+verdict$} $line]} continue
        if {[regexp {^(\d+) of (\d+) nets miss\.$} $line -> counted total]} continue
        if {[regexp {^(\S+)(?:\s+\S+){6}\s+(\S+)$} $line -> name verdict]} {
            lappend nets $name
            continue
        }
        error "report_net_routing: line not understood: $line"
    }
    if {$counted eq "" || $counted != [llength $nets]} {
        error "report_net_routing: [llength $nets] nets listed, summary gives '$counted'"
    }
    return $nets
}
