source flow/queries.tcl

# Each receiver fence holds the registers of its forwarded clock and the logic that feeds only
# them: capture registers, FIFO words, write pointer and the stage's reset synchroniser.
set domains [flops_by_clock $block]
set row_step [$site getHeight]
set site_step [$site getWidth]

foreach {stage clock} {1 stg1_fclk 2 stg2_fclk} {
    set members {}
    foreach inst [dict get $domains $clock] { dict set members [$inst getName] $inst }
    for {set pass 0} {$pass < 8} {incr pass} {
        set added 0
        foreach inst [$block getInsts] {
            if {[dict exists $members [$inst getName]] || [is_flop $inst] || [[$inst getMaster] isBlock]} continue
            set loads 0
            set inside 1
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal] || [is_null [$iterm getNet]]} continue
                if {[llength [[$iterm getNet] getBTerms]]} { set inside 0 }
                foreach load [[$iterm getNet] getITerms] {
                    if {[$load isOutputSignal]} continue
                    incr loads
                    if {![dict exists $members [[$load getInst] getName]]} { set inside 0 }
                }
            }
            if {$loads && $inside} {
                dict set members [$inst getName] $inst
                incr added
            }
        }
        if {!$added} break
    }

    set area 0
    dict for {name inst} $members {
        set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
    }
    set pin_y [lmap name [list stg${stage}_rst_n "stg${stage}_data\[0\]"] {
        [[lindex [[$block findBTerm $name] getBPins] 0] getBBox] yMin
    }]
    set centre [expr {([lindex $pin_y 0] + [lindex $pin_y 1]) / 2}]
    set height [expr {(round($fence_height * $dbu) / $row_step) * $row_step}]
    set width [expr {int(ceil($area / $fence_density / $height / $site_step)) * $site_step}]
    set y0 [expr {[$core yMin] + (($centre - $height / 2 - [$core yMin]) / $row_step) * $row_step}]

    set region [odb::dbRegion_create $block rx${stage}_fence]
    odb::dbBox_create $region [$core xMin] $y0 [expr {[$core xMin] + $width}] [expr {$y0 + $height}]
    $region setRegionType EXCLUSIVE
    set group [odb::dbGroup_create $region rx${stage}]
    dict for {name inst} $members { $group addInst $inst }
    puts [format "fence rx%d: %d cells, %.1f um2, %.2f x %.2f um" $stage [dict size $members] \
        [expr {$area / $dbu / $dbu}] [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]
}
