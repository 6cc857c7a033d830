# Core of 1.5:1 at the starting utilization, over the netlist's cells with their scan twins and
# the memories. Height is a whole number of rows, width a whole number of sites, each rounded up.
proc outline_from_area {area row_height site_width} {
    global core_utilization core_aspect die_margin
    set core [expr {$area / $core_utilization}]
    set rows [expr {int(ceil(sqrt($core / $core_aspect) / $row_height))}]
    set height [expr {$rows * $row_height}]
    set sites [expr {int(ceil($core_aspect * $height / $site_width))}]
    set width [expr {$sites * $site_width}]
    return [list [expr {$width + 2 * $die_margin}] [expr {$height + 2 * $die_margin}]]
}
