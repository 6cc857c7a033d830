# Cells added after the fences were drawn (port, clock-tree, delay and repair buffers) belong to no
# group, and the legaliser would push them out of the fence. A buffer or inverter joins a fence when
# each neighbour is a member, another such cell or one of the stage's own ports.
proc adopt_fence_cells {block fences} {
    set joined 0
    for {set pass 0} {$pass < 16} {incr pass} {
        set added 0
        foreach inst [$block getInsts] {
            if {![is_null [$inst getGroup]] || ![is_buffer $inst]} continue
            set group ""
            set free 1
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] in {POWER GROUND} || [is_null [$iterm getNet]]} continue
                set net [$iterm getNet]
                foreach bterm [$net getBTerms] {
                    set fence [fence_of_port $fences [$bterm getName]]
                    if {$fence eq ""} { set free 0 } elseif {$group eq ""} { set group $fence }
                }
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {$neighbour eq $inst} continue
                    set other_group [$neighbour getGroup]
                    if {[is_null $other_group]} {
                        if {![is_buffer $neighbour]} { set free 0 }
                    } elseif {$group eq ""} {
                        set group [$other_group getName]
                    } elseif {[$other_group getName] ne $group} {
                        set free 0
                    }
                }
            }
            if {!$free || ![dict exists $fences $group]} continue
            [$block findGroup $group] addInst $inst
            incr added
        }
        incr joined $added
        if {!$added} break
    }
    return $joined
}

proc is_buffer {inst} {
    regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]
}

proc fence_of_port {fences port} {
    dict for {fence pattern} $fences {
        if {[string match $pattern $port]} { return $fence }
    }
    return ""
}

# The nets of a clock tree from its root net down, through buffers, inverters and clock gates.
proc tree_nets {root} {
    set found {}
    set front [list $root]
    while {[llength $front]} {
        set next {}
        foreach net $front {
            lappend found $net
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {![regexp {^(BUF|INV|CKINV|ICG)} [[$inst getMaster] getName]]} continue
                if {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] ne "CLK"} continue
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && ![is_null [$output getNet]]} { lappend next [$output getNet] }
                }
            }
        }
        set front $next
    }
    return $found
}

proc driver_pin {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
