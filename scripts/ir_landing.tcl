# Static IR drop of one supply rail for a list of supply-point sets, in one session.
# Written by scripts/ir_sweep.py, which gives every input in the environment:
#   IR_DEF      routed DEF of the block
#   IR_POWER    table of each instance's power in watts (instance, cell, total_w), macros' addition included
#   IR_OHMS     layer and via resistances, "LAYER OHMS ..." (ohms a square, ohms a cut)
#   IR_VOLTS    supply voltage
#   IR_JOBS     one job a line: ID RAIL LAYER X1 Y1 X2 Y2 [LAYER X1 Y1 X2 Y2 ...] in database units
#   IR_RESULTS  one line a job: RESULT ID RAIL DROP_V INSTANCE TERMINAL X Y TOTAL_W
# The supply net's pins become plain wires, and each job's points become its only pins, so that the
# solver feeds the net at those points alone.
foreach name {IR_DEF IR_POWER IR_OHMS IR_VOLTS IR_JOBS IR_RESULTS} {
    if {![info exists ::env($name)]} {
        puts "ir_landing: FAIL $name is not set"
        exit 2
    }
}
if {[catch {
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeregfile_64x64.lef
read_def $::env(IR_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
dict for {layer ohms} $::env(IR_OHMS) {
    set found [$tech findLayer $layer]
    if {$found eq "NULL"} { error "no layer $layer" }
    $found setResistance $ohms
}
foreach net [$block getNets] {
    if {[$net getSigType] eq "POWER"} { set_pdnsim_net_voltage -net [$net getName] -voltage $::env(IR_VOLTS) }
    if {[$net getSigType] eq "GROUND"} { set_pdnsim_net_voltage -net [$net getName] -voltage 0 }
}

set watts [dict create]
set table [open $::env(IR_POWER)]
gets $table
while {[gets $table line] >= 0} {
    lassign [split $line \t] name cell total
    dict set watts $name $total
}
close $table
set total_w 0.0
set given 0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $watts $name]} {
        psm::set_inst_power $inst [sta::cmd_scene] [dict get $watts $name]
        set total_w [expr {$total_w + [dict get $watts $name]}]
        incr given
    }
}
if {$given != [dict size $watts]} { error "[expr {[dict size $watts] - $given}] instances of the power table are not in the layout" }
puts "ir_landing: $given instances, [format %.4f [expr {$total_w * 1e3}]] mW"

# pins of both rails become wires once
set ports [dict create]
foreach rail {VDD VSS} {
    set net [$block findNet $rail]
    if {$net eq "NULL"} { error "no net $rail" }
    set wire [odb::dbSWire_create $net ROUTED]
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
            }
            odb::dbBPin_destroy $pin
        }
    }
    set port [lindex [$net getBTerms] 0]
    if {$port eq ""} { set port [odb::dbBTerm_create $net ir_source] }
    dict set ports $rail $port
}

set results [open $::env(IR_RESULTS) w]
set jobs [open $::env(IR_JOBS)]
while {[gets $jobs line] >= 0} {
    if {[string trim $line] eq ""} continue
    set id [lindex $line 0]
    set rail [lindex $line 1]
    set port [dict get $ports $rail]
    foreach pin [$port getBPins] { odb::dbBPin_destroy $pin }
    set pin [odb::dbBPin_create $port]
    foreach {layer x1 y1 x2 y2} [lrange $line 2 end] {
        odb::dbBox_create $pin [$tech findLayer $layer] $x1 $y1 $x2 $y2
    }
    $pin setPlacementStatus FIRM
    set csv ir_landing.[pid].csv
    analyze_power_grid -net $rail -voltage_file $csv
    # the worst pin: lowest voltage on the supply, highest on the ground
    set file [open $csv]
    gets $file
    set worst ""
    while {[gets $file row] >= 0} {
        lassign [split $row ,] inst term layer x y volts
        set drop [expr {$rail eq "VSS" ? $volts : $::env(IR_VOLTS) - $volts}]
        if {$worst eq "" || $drop > [lindex $worst 0]} { set worst [list $drop $inst $term $x $y] }
    }
    close $file
    file delete $csv
    if {$worst eq ""} { error "job $id: the voltage file holds no pin" }
    puts $results "RESULT $id $rail [join $worst { }] $total_w"
    flush $results
}
close $jobs
close $results

} error]} {
    puts "ir_landing: FAIL $error"
    exit 1
}
puts "ir_landing: DONE"
