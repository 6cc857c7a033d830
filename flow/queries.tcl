proc is_null {object} {
    expr {$object eq "" || $object eq "NULL"}
}

proc is_flop {inst} {
    regexp {^(DFF|SDF)} [[$inst getMaster] getName]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# The clock port behind a clock pin, through buffers, inverters and clock gates.
proc clock_port_of {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {![is_null $net] && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver [net_driver $net]
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

proc flops_by_clock {block} {
    set found {}
    foreach inst [$block getInsts] {
        if {![is_flop $inst]} continue
        dict lappend found [clock_port_of [$inst findITerm CLK]] $inst
    }
    return $found
}
