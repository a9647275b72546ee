# Netlist change in spare cells, from a list of connections

# Registers by the name synthesis gave them, before the '$' suffix
proc eco_register_index {block} {
    set index [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set cut [string first {$} $name]
        if {$cut < 0} continue
        set base [string map {\\[ [ \\] ]} [string range $name 0 [expr {$cut - 1}]]]
        dict lappend index $base $inst
    }
    return $index
}

proc eco_find_inst {block index name} {
    if {[dict exists $index $name]} {
        set found [dict get $index $name]
        if {[llength $found] != 1} { error "ECO: register $name is [llength $found] cells" }
        return [lindex $found 0]
    }
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set inst [$block findInst $candidate]
        if {$inst ne "NULL"} { return $inst }
    }
    error "ECO: no cell or register named $name"
}

# The one gate with an input on each of the nets, named NET+NET+..., each
# NET as qn:NAME or d:NAME, and cell:PATTERN to take only cells of a
# matching master. Synthesis names gates differently in each grade, so a
# gate that the change must reach is found by the registers around it.
proc eco_find_gate {block index spec} {
    set pattern *
    set found {}
    set first 1
    foreach target [split $spec +] {
        if {[regexp {^cell:(.+)$} $target -> pattern]} continue
        if {![regexp {^(qn|d):(.+)$} $target -> kind register]} {
            error "ECO: gate:$spec: $target is not qn:NAME, d:NAME or cell:PATTERN"
        }
        set net [eco_pin_net $block $index $register [string toupper $kind]]
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { lappend loads [[$iterm getInst] getName] }
        }
        if {$first} {
            set found [lsort -unique $loads]
            set first 0
        } else {
            set found [lmap name $found {expr {$name in $loads ? $name : [continue]}}]
        }
    }
    set found [lmap name $found {
        expr {[string match $pattern [[[$block findInst $name] getMaster] getName]] ? $name : [continue]}
    }]
    if {[llength $found] != 1} { error "ECO: gate:$spec is [llength $found] cells: $found" }
    return [$block findInst [lindex $found 0]]
}

proc eco_pin_net {block index name pin} {
    set iterm [[eco_find_inst $block $index $name] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "ECO: $name/$pin is on no net" }
    return [$iterm getNet]
}

# The list: INSTANCE PIN NET, or 'net NET' for each of the change's nets
proc eco_read_changes {path} {
    set lines {}
    set declared {}
    set file [open $path]
    set number 0
    while {[gets $file line] >= 0} {
        incr number
        set line [string trim [regsub {#.*} $line {}]]
        if {$line eq ""} continue
        if {[llength $line] == 2 && [lindex $line 0] eq "net"} {
            lappend declared [list $number [lindex $line 1]]
        } elseif {[llength $line] == 3} {
            lappend lines [list $number {*}$line]
        } else {
            error "$path:$number: expected INSTANCE PIN NET or net NET"
        }
    }
    close $file
    return [list $lines $declared]
}

# Apply the list. Returns the change's nets (new nets and nets that gain or
# lose a pin, the used groups' tie nets among them), the used cells and the
# tapped nets. A tapped net is an existing net that only gains pins: it keeps
# its wires, and the router adds a branch to them. Every wire of the other
# nets is removed, to be routed again.
proc eco_connect {path new_prefix} {
    set block [ord::get_db_block]
    set index [eco_register_index $block]
    lassign [eco_read_changes $path] changes declared

    # Resolve every net first, on the unchanged netlist. The used cells and
    # their groups' tie nets lose their dont_touch here, since it bars every
    # edit of their pins; the tie nets get it back after the edit.
    set plan [dict create new {} connections {}]
    set used [dict create]
    set ties [dict create]
    foreach change $changes {
        lassign $change number name pin target
        if {[string match reg:* $name]} {
            set inst [eco_find_inst $block $index [string range $name 4 end]]
        } elseif {[string match gate:* $name]} {
            set inst [eco_find_gate $block $index [string range $name 5 end]]
        } elseif {[string match spare_* $name]} {
            set inst [eco_find_inst $block $index $name]
            dict set used [$inst getName] $inst
            $inst setDoNotTouch 0
            regexp {^(spare_r[0-9]+c[0-9]+)_} $name -> group
            foreach tie {lo hi} {
                set net [$block findNet ${group}_$tie]
                if {$net eq "NULL"} { error "ECO: group $group has no ${group}_$tie" }
                dict set ties ${group}_$tie $net
                $net setDoNotTouch 0
            }
        } else {
            error "$path:$number: $name is neither a spare cell, reg:NAME nor gate:NET+NET"
        }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "$path:$number: [[$inst getMaster] getName] has no pin $pin" }
        if {[regexp {^(qn|d):(.+)$} $target -> kind register]} {
            set net [eco_pin_net $block $index $register [string toupper $kind]]
        } elseif {[string match ${new_prefix}* $target]} {
            set net [$block findNet $target]
            if {$net ne "NULL" && ![dict exists $plan new $target]} {
                error "$path:$number: new net $target is already in the design"
            }
            dict set plan new $target 1
            dict lappend plan connections [list $iterm new $target]
            continue
        } else {
            set net [$block findNet $target]
            if {$net eq "NULL"} { error "$path:$number: no net named $target" }
        }
        dict lappend plan connections [list $iterm net $net]
    }

    set named [dict create]
    foreach entry $declared {
        lassign $entry number target
        if {[regexp {^(qn|d):(.+)$} $target -> kind register]} {
            set name [[eco_pin_net $block $index $register [string toupper $kind]] getName]
        } else {
            set name $target
        }
        if {[dict exists $named $name]} { error "$path:$number: $target is named twice" }
        dict set named $name $target
    }

    # New nets, then the connections
    dict for {name unused} [dict get $plan new] {
        odb::dbNet_create $block $name
    }
    set nets [dict create]
    set gained [dict create]
    set lost [dict create]
    foreach connection [dict get $plan connections] {
        lassign $connection iterm kind net
        if {$kind eq "new"} { set net [$block findNet $net] }
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            if {[$old getName] eq [$net getName]} {
                dict set nets [$net getName] $net
                continue
            }
            dict set nets [$old getName] $old
            dict set lost [$old getName] 1
            $iterm disconnect
        }
        $iterm connect $net
        dict set nets [$net getName] $net
        if {$kind ne "new"} { dict set gained [$net getName] 1 }
    }

    # The tie nets get their dont_touch back. A tie net is one of the
    # change's nets only where a pin left or joined it, as above.
    dict for {name net} $ties {
        $net setDoNotTouch 1
    }

    # The nets that the list names must be exactly those changed
    set missing [lsort [lmap name [dict keys $nets] {expr {[dict exists $named $name] ? [continue] : $name}}]]
    set extra [lsort [lmap name [dict keys $named] {expr {[dict exists $nets $name] ? [continue] : [dict get $named $name]}}]]
    if {[llength $missing] || [llength $extra]} {
        error "ECO: changed but not named: $missing; named but not changed: $extra"
    }

    set tapped {}
    dict for {name net} $nets {
        if {[dict exists $gained $name] && ![dict exists $lost $name]} {
            lappend tapped $name
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    return [list [dict keys $nets] [dict keys $used] $tapped]
}

# Every pin of the used spares, as the spare check reads them
proc eco_write_used {path cells} {
    set block [ord::get_db_block]
    set file [open $path w]
    foreach name [lsort $cells] {
        set inst [$block findInst $name]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            puts $file "$name [[$iterm getMTerm] getName] [$net getName]"
        }
    }
    close $file
}
