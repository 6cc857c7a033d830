# Each memory is found by its bank (g_bank[q]) and copy (u_copy_a or u_copy_b). The banks stand west
# to east along the south edge, flush with the east edge, each pair facing its own channel: copy A
# mirrored (pins east), copy B as drawn (pins west).
set memories {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $memory_master} continue
    if {![regexp {g_bank\\?\[(\d+)\\?\].*copy_([ab])} [$inst getName] -> bank copy]} {
        error "[$inst getName]: no bank and copy in the name"
    }
    dict set memories $bank $copy [$inst getName]
}
if {[dict size $memories] != $bank_count} {
    error "expected $bank_count banks of $memory_master, found [dict size $memories]"
}

set core [$block getCoreArea]
set site_step [$site getWidth]
set memory_width [[$db findMaster $memory_master] getWidth]
set room [expr {$bank_share * [$core dx] / $bank_count - 2 * $memory_width - $site_step}]
set channel [expr {min(round($bank_channel_max * $dbu), ($room / $site_step) * $site_step)}]
if {$channel < $bank_channel_min * $dbu} {
    error [format "bank channel of %.2f um is below %.2f um" [expr {double($channel) / $dbu}] $bank_channel_min]
}
proc snap_west {x origin step} { expr {$origin + (($x - $origin) / $step) * $step} }

set right [$core xMax]
for {set bank [expr {$bank_count - 1}]} {$bank >= 0} {incr bank -1} {
    set copy_a [dict get $memories $bank a]
    set copy_b [dict get $memories $bank b]
    set x_b [snap_west [expr {$right - $memory_width}] [$core xMin] $site_step]
    set x_a [snap_west [expr {$x_b - $channel - $memory_width}] [$core xMin] $site_step]
    place_macro -macro_name $copy_b -orientation R0 -location [list [expr {double($x_b) / $dbu}] [expr {double([$core yMin]) / $dbu}]]
    place_macro -macro_name $copy_a -orientation MY -location [list [expr {double($x_a) / $dbu}] [expr {double([$core yMin]) / $dbu}]]
    set right [expr {$x_a - $site_step}]
}
dict for {bank copies} $memories {
    dict for {copy name} $copies { [$block findInst $name] setPlacementStatus FIRM }
}
