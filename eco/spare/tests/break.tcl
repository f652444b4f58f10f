# One fault in the spares of a copy of a database, for the bad-input cases of eco/spare/spares.tcl. The
# fault is planted on the first spare by name, and the line it prints is what the check must name.
# Run as: env SPARES_BREAK=CASE SPARES_BREAK_START=FILE SPARES_BREAK_OUT=FILE [SPARES_BREAK_NET=NET]
#     [SPARES_BREAK_PARTITION=INSTANCE] openroad -no_init -threads 2 -exit eco/spare/tests/break.tcl

read_db $::env(SPARES_BREAK_START)
set block [ord::get_db_block]
set fault $::env(SPARES_BREAK)

# The first spare and the first flop by name, tie cells apart
set names {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match spare_* $name] && ![string match spare_*_tie_* $name]} { lappend names $name }
}
set names [lsort $names]
set flops [lsearch -all -inline $names spare_*_sdfrbpq_*]
if {[llength $names] == 0 || [llength $flops] == 0} { error "no spare cell or no spare flop in $::env(SPARES_BREAK_START)" }
set spare [$block findInst [lindex $names 0]]
set flop [$block findInst [lindex $flops 0]]

# A pin moved to another net. odb keeps a dont_touch cell or net as it is, so the cell and both nets are
# released for the move and then set back as they were.
proc move_pin {iterm net} {
    set objects [list [$iterm getInst] [$iterm getNet] $net]
    set kept {}
    foreach object $objects {
        lappend kept [$object isDoNotTouch]
        $object setDoNotTouch 0
    }
    $iterm disconnect
    $iterm connect $net
    foreach object $objects state $kept {
        $object setDoNotTouch $state
    }
}

switch $fault {
    input {
        # The first input moved off its tie net onto the first output net of the design
        foreach iterm [$spare getITerms] {
            if {[$iterm isInputSignal]} break
        }
        set net ""
        foreach inst [$block getInsts] {
            if {$net ne "" || [string match spare_* [$inst getName]] || [[$inst getMaster] isBlock]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "SIGNAL"} {
                    set net [$output getNet]
                    break
                }
            }
        }
        move_pin $iterm $net
        puts "broken: [$spare getName]/[[$iterm getMTerm] getName] on net [$net getName], not a tie net"
    }
    dont_touch {
        $spare setDoNotTouch 0
        puts "broken: [$spare getName] is not dont_touch"
    }
    fanout {
        # The first input on the module's second tie net moved onto its first, which already drives eight
        regexp {^spare_([0-9]{2})_} [$spare getName] -> module
        set full [$block findNet spare_${module}_tie_net_0]
        set second [$block findNet spare_${module}_tie_net_1]
        if {$full eq "NULL" || $second eq "NULL"} { error "module $module has no two tie nets" }
        foreach iterm [$second getITerms] {
            if {[$iterm isInputSignal]} break
        }
        move_pin $iterm $full
        puts "broken: spare_${module}_tie_net_0 drives 9 inputs"
    }
    clock {
        # The flop's clock pin on a clock net of the design
        set clock ""
        foreach net [$block getNets] {
            if {[$net getSigType] eq "CLOCK" && ![string match spare_* [$net getName]]} {
                set clock $net
                break
            }
        }
        if {$clock eq ""} { error "no clock net in the design" }
        move_pin [$flop findITerm CLK] $clock
        puts "broken: [$flop getName]/CLK on clock net [$clock getName]"
    }
    supply {
        # The spare's supply pin on another power net, made here if the level has none
        set net [$block findNet $::env(SPARES_BREAK_NET)]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $::env(SPARES_BREAK_NET)]
            $net setSpecial
            $net setSigType POWER
        }
        move_pin [$spare findITerm VDD] $net
        puts "broken: [$spare getName] on [$net getName]"
    }
    partition {
        # The spare moved into the partition instance's box
        set box [[$block findInst $::env(SPARES_BREAK_PARTITION)] getBBox]
        $spare setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        puts "broken: [$spare getName] at "
    }
    default {
        error "no fault $fault"
    }
}

write_db $::env(SPARES_BREAK_OUT)
