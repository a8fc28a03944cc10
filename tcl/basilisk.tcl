# Change-list library of basilisk-scan

namespace eval ::basilisk {
    variable verbs {begin add_net remove_net add_inst remove_inst connect disconnect
        swap_master place_inst commit}

    # options of each verb, all required
    variable options
    array set options {
        begin       {-design -stage -netlist_digest -plan_digest}
        add_net     {-net}
        remove_net  {-net}
        add_inst    {-inst -master -location}
        remove_inst {-inst}
        connect     {-inst -pin -net}
        disconnect  {-inst -pin -net}
        swap_master {-inst -from -to}
        place_inst  {-inst -from -to}
        commit      {}
    }

    # recorded changes, each {file line verb options text}
    variable changes {}
    variable where {}
    variable replaying 0
    variable library [file normalize [info script]]
    # Undo log of a list replayed with -keep_undo, until take_back. Sourcing
    # the library again must not lose it.
    variable kept
    if {![info exists kept]} {
        set kept {}
    }
    variable undo {}
}

# Recording

proc ::basilisk::record {verb arguments} {
    variable changes
    variable replaying
    if {[catch {record_change $verb $arguments} message options]} {
        if {!$replaying} {
            set changes {}
        }
        return -options $options $message
    }
}

proc ::basilisk::record_change {verb arguments} {
    variable options
    variable changes
    variable where
    variable replaying

    if {[llength $where] == 2} {
        lassign $where file line
    } else {
        lassign [caller_location] file line
    }
    set text [string trim "$verb $arguments"]
    if {[llength $arguments] % 2 != 0} {
        error "basilisk: $file line $line: $text: options must come in pairs"
    }
    set given [dict create]
    foreach {key value} $arguments {
        if {[lsearch -exact $options($verb) $key] < 0} {
            error "basilisk: $file line $line: $text: unknown option $key\
                (expected [join $options($verb) {, }])"
        }
        if {[dict exists $given $key]} {
            error "basilisk: $file line $line: $text: option $key given twice"
        }
        dict set given $key $value
    }
    foreach key $options($verb) {
        if {![dict exists $given $key]} {
            error "basilisk: $file line $line: $text: missing option $key"
        }
    }
    foreach key {-location -from -to} {
        if {$verb ne "swap_master" && [dict exists $given $key]} {
            set point [dict get $given $key]
            if {[llength $point] != 2
                || ![string is double -strict [lindex $point 0]]
                || ![string is double -strict [lindex $point 1]]} {
                error "basilisk: $file line $line: $text: $key needs {x y} in microns"
            }
        }
    }

    if {$verb eq "begin"} {
        if {[llength $changes] > 0} {
            error "basilisk: $file line $line: begin inside an open change list\
                (opened at line [lindex $changes 0 1])"
        }
    } elseif {[llength $changes] == 0} {
        error "basilisk: $file line $line: $verb before begin"
    }
    lappend changes [list $file $line $verb $given $text]

    if {$verb eq "commit" && !$replaying} {
        set pending $changes
        set changes {}
        check_changes $pending
        apply_changes $pending
    }
    return
}

# Line of the change being recorded when a list is sourced rather than replayed
proc ::basilisk::caller_location {} {
    variable library
    for {set level [expr {[info frame] - 1}]} {$level > 0} {incr level -1} {
        set frame [info frame $level]
        if {[dict exists $frame file] && [dict exists $frame line]
            && [file normalize [dict get $frame file]] ne $library} {
            return [list [file tail [dict get $frame file]] [dict get $frame line]]
        }
    }
    return [list command 0]
}

foreach verb $::basilisk::verbs {
    proc ::basilisk::$verb {args} "record $verb \$args"
}
unset verb

# Replay

proc ::basilisk::replay {args} {
    variable changes
    variable where
    variable replaying

    set usage "usage: basilisk::replay FILE ?-dry_run? ?-keep_undo?"
    set dry_run 0
    set keep_undo 0
    set path ""
    foreach word $args {
        if {$word eq "-dry_run"} {
            set dry_run 1
        } elseif {$word eq "-keep_undo"} {
            set keep_undo 1
        } elseif {[string match -* $word]} {
            error "basilisk::replay: unknown option $word; $usage"
        } elseif {$path eq ""} {
            set path $word
        } else {
            error "basilisk::replay: more than one file; $usage"
        }
    }
    if {$path eq ""} {
        error "basilisk::replay: no change list given; $usage"
    }
    if {![file readable $path]} {
        error "basilisk::replay: cannot read change list $path"
    }
    if {[llength $changes] > 0} {
        error "basilisk::replay: a change list opened at line\
            [lindex $changes 0 1] of [lindex $changes 0 0] was never committed"
    }

    set channel [open $path r]
    fconfigure $channel -encoding utf-8
    set text [read $channel]
    close $channel

    set name [file tail $path]
    set reader [make_reader]
    set replaying 1
    set status [catch {read_changes $reader $name $text} message options]
    set replaying 0
    set where {}
    interp delete $reader
    set pending $changes
    set changes {}
    if {$status} {
        return -options $options $message
    }

    variable kept
    if {[llength $kept] > 0} {
        error "basilisk::replay: the edits of an earlier list replayed with -keep_undo\
            were never taken back"
    }
    check_changes $pending
    if {$dry_run} {
        puts "basilisk: $name holds [expr {[llength $pending] - 2}] changes that match\
            the database (dry run, nothing edited)"
        return
    }
    apply_changes $pending $keep_undo
    puts "basilisk: $name applied, [expr {[llength $pending] - 2}] changes"
}

# Takes back the edits of the last list replayed with -keep_undo, so that the
# reorder's timer can try one order after another on the database as read.
proc ::basilisk::take_back {} {
    variable kept
    variable undo
    if {[llength $kept] == 0} {
        error "basilisk::take_back: no list replayed with -keep_undo is in place"
    }
    set undo $kept
    set kept {}
    set reverted [revert]
    if {$reverted ne "every earlier edit was undone"} {
        error "basilisk::take_back: $reverted"
    }
}

# The list runs in an interpreter that knows only the change-list commands,
# so a stray substitution or any other command in the file is an error, not an edit.
proc ::basilisk::make_reader {} {
    variable verbs
    set reader [interp create -safe]
    $reader eval {namespace eval ::basilisk {}}
    foreach verb $verbs {
        interp alias $reader ::basilisk::$verb {} ::basilisk::$verb
    }
    foreach command [$reader eval {info commands}] {
        if {$command ni {rename}} {
            $reader eval [list rename $command {}]
        }
    }
    $reader eval {rename rename {}}
    return $reader
}

proc ::basilisk::read_changes {reader name text} {
    variable verbs
    variable changes
    variable where

    set number 0
    set command ""
    set first 0
    set closed 0
    foreach line [split $text "\n"] {
        incr number
        if {$command eq ""} {
            set trimmed [string trim $line]
            if {$trimmed eq "" || [string index $trimmed 0] eq "#"} {
                continue
            }
            set first $number
        }
        append command $line "\n"
        if {![info complete $command]} {
            continue
        }
        if {$closed} {
            error "basilisk: $name line $first: change after commit: [string trim $command]"
        }
        set verb [lindex [regexp -inline {^\s*(?:::)?basilisk::(\w+)} $command] 1]
        if {$verb eq "" || $verb ni $verbs} {
            error "basilisk: $name line $first: not a change-list command: [string trim $command]"
        }
        set where [list $name $first]
        if {[catch {$reader eval $command} message]} {
            if {[string match "basilisk:*" $message]} {
                error $message
            }
            error "basilisk: $name line $first: [string trim $command]: $message"
        }
        if {$verb eq "commit"} {
            set closed 1
        }
        set command ""
    }
    if {$command ne ""} {
        error "basilisk: $name line $first: unfinished command at the end of the file"
    }
    if {[llength $changes] == 0} {
        error "basilisk: $name holds no change list (no begin)"
    }
    if {!$closed} {
        error "basilisk: $name ends without commit"
    }
}

# Netlist digest

# SHA-256 of the sorted "instance master" lines, then the sorted
# "instance/pin net" lines of connected signal pins, each line ending in a newline.
proc ::basilisk::netlist_digest {block} {
    set instances {}
    set pins {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        lappend instances "$name [[$inst getMaster] getName]"
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                continue
            }
            set type [$iterm getSigType]
            if {$type eq "POWER" || $type eq "GROUND"} {
                continue
            }
            lappend pins "$name/[[$iterm getMTerm] getName] [$net getName]"
        }
    }
    set text [join [concat [lsort $instances] [lsort $pins]] "\n"]
    if {$text ne ""} {
        append text "\n"
    }
    return [sha256_hex $text]
}

# Tcllib's pure-Tcl SHA-256 takes about a minute on a 45,000-cell netlist,
# so coreutils does the hashing when it is there.
proc ::basilisk::sha256_hex {text} {
    if {[auto_execok sha256sum] ne ""} {
        set channel [file tempfile path]
        fconfigure $channel -translation lf -encoding utf-8
        puts -nonewline $channel $text
        close $channel
        set status [catch {exec sha256sum $path} result]
        file delete $path
        if {$status} {
            error "basilisk: sha256sum failed: $result"
        }
        return [lindex $result 0]
    }
    package require sha256
    return [::sha2::sha256 -hex -- [encoding convertto utf-8 $text]]
}

# Shadow of the database for the check pass

proc ::basilisk::reset_shadow {block} {
    variable shadow
    variable shadow_block $block
    array unset shadow
    array set shadow {}
}

proc ::basilisk::db_units {} {
    variable shadow_block
    return [$shadow_block getDbUnitsPerMicron]
}

proc ::basilisk::to_dbu {point} {
    set units [db_units]
    return [list [expr {round([lindex $point 0] * $units)}] \
                 [expr {round([lindex $point 1] * $units)}]]
}

proc ::basilisk::to_microns {point} {
    set units [db_units]
    return [format "%.4f %.4f" [expr {double([lindex $point 0]) / $units}] \
                                [expr {double([lindex $point 1]) / $units}]]
}

proc ::basilisk::signal_pins {master} {
    set names {}
    foreach mterm [$master getMTerms] {
        set type [$mterm getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} {
            lappend names [$mterm getName]
        }
    }
    return [lsort $names]
}

proc ::basilisk::find_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        return ""
    }
    return $master
}

# instance: exists, master, location in dbu, created in this list
proc ::basilisk::load_inst {name} {
    variable shadow
    variable shadow_block
    if {[info exists shadow(inst,$name)]} {
        return
    }
    set inst [$shadow_block findInst $name]
    if {$inst eq "NULL"} {
        set shadow(inst,$name) 0
        return
    }
    set shadow(inst,$name) 1
    set shadow(master,$name) [[$inst getMaster] getName]
    set shadow(location,$name) [$inst getLocation]
    set shadow(new,$name) 0
}

proc ::basilisk::load_net {name} {
    variable shadow
    variable shadow_block
    if {[info exists shadow(net,$name)]} {
        return
    }
    set net [$shadow_block findNet $name]
    if {$net eq "NULL"} {
        set shadow(net,$name) 0
        set shadow(netpins,$name) {}
        set shadow(netports,$name) 0
        return
    }
    set shadow(net,$name) 1
    set members {}
    foreach iterm [$net getITerms] {
        lappend members [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
    set shadow(netpins,$name) $members
    set shadow(netports,$name) [llength [$net getBTerms]]
}

# net of a pin, "" when unconnected; the instance must exist in the shadow
proc ::basilisk::pin_net {inst pin} {
    variable shadow
    variable shadow_block
    set key "pin,[list $inst $pin]"
    if {[info exists shadow($key)]} {
        return $shadow($key)
    }
    set net ""
    if {!$shadow(new,$inst)} {
        set iterm [[$shadow_block findInst $inst] findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            set net [[$iterm getNet] getName]
        }
    }
    set shadow($key) $net
    return $net
}

proc ::basilisk::set_pin_net {inst pin net} {
    variable shadow
    set old [pin_net $inst $pin]
    if {$old ne ""} {
        load_net $old
        set index [lsearch -exact $shadow(netpins,$old) [list $inst $pin]]
        set shadow(netpins,$old) [lreplace $shadow(netpins,$old) $index $index]
    }
    if {$net ne ""} {
        load_net $net
        lappend shadow(netpins,$net) [list $inst $pin]
    }
    set shadow(pin,[list $inst $pin]) $net
}

proc ::basilisk::pin_names {inst} {
    variable shadow
    return [signal_pins [find_master $shadow(master,$inst)]]
}

# Check pass

proc ::basilisk::check_changes {changes} {
    set block [ord::get_db_block]
    if {$block eq "NULL" || $block eq ""} {
        error "basilisk: no design is loaded"
    }
    reset_shadow $block
    foreach change $changes {
        lassign $change file line verb given text
        set found [check_$verb $given]
        if {$found ne ""} {
            error "basilisk: $file line $line: $text: $found; nothing was edited"
        }
    }
}

proc ::basilisk::check_begin {given} {
    variable shadow_block
    set design [$shadow_block getName]
    if {$design ne [dict get $given -design]} {
        return "the block is named $design"
    }
    set digest [netlist_digest $shadow_block]
    if {$digest ne [dict get $given -netlist_digest]} {
        return "the netlist digest of the database is $digest"
    }
    return ""
}

proc ::basilisk::check_commit {given} {
    return ""
}

proc ::basilisk::check_add_net {given} {
    variable shadow
    set net [dict get $given -net]
    load_net $net
    if {$shadow(net,$net)} {
        return "net $net already exists"
    }
    set shadow(net,$net) 1
    set shadow(netpins,$net) {}
    set shadow(netports,$net) 0
    return ""
}

proc ::basilisk::check_remove_net {given} {
    variable shadow
    set net [dict get $given -net]
    load_net $net
    if {!$shadow(net,$net)} {
        return "net $net does not exist"
    }
    set pins $shadow(netpins,$net)
    if {[llength $pins] > 0} {
        set first [join [lindex $pins 0] /]
        return "net $net still has [llength $pins] pins (first $first)"
    }
    if {$shadow(netports,$net) > 0} {
        return "net $net still has a port"
    }
    set shadow(net,$net) 0
    return ""
}

proc ::basilisk::check_add_inst {given} {
    variable shadow
    set inst [dict get $given -inst]
    set master [dict get $given -master]
    load_inst $inst
    if {$shadow(inst,$inst)} {
        return "instance $inst already exists (master $shadow(master,$inst))"
    }
    if {[find_master $master] eq ""} {
        return "master $master does not exist"
    }
    set shadow(inst,$inst) 1
    set shadow(new,$inst) 1
    set shadow(master,$inst) $master
    set shadow(location,$inst) [to_dbu [dict get $given -location]]
    foreach pin [signal_pins [find_master $master]] {
        set shadow(pin,[list $inst $pin]) ""
    }
    return ""
}

proc ::basilisk::check_remove_inst {given} {
    variable shadow
    lassign [check_inst $given] found inst
    if {$found ne ""} {
        return $found
    }
    foreach pin [pin_names $inst] {
        set net [pin_net $inst $pin]
        if {$net ne ""} {
            return "pin $inst/$pin is still connected to net $net"
        }
    }
    foreach pin [pin_names $inst] {
        unset -nocomplain shadow(pin,[list $inst $pin])
    }
    set shadow(inst,$inst) 0
    return ""
}

# The instance of a change must exist. Returns the problem found, or "" and
# the instance.
proc ::basilisk::check_inst {given} {
    variable shadow
    set inst [dict get $given -inst]
    load_inst $inst
    if {!$shadow(inst,$inst)} {
        return [list "instance $inst does not exist"]
    }
    return [list "" $inst]
}

# The pin of a connect or disconnect must exist. Returns the problem found, or
# "" and the instance, pin and net of the change and the pin's net before it.
proc ::basilisk::check_pin {given} {
    variable shadow
    lassign [check_inst $given] found inst
    if {$found ne ""} {
        return [list $found]
    }
    set pin [dict get $given -pin]
    if {[lsearch -exact [pin_names $inst] $pin] < 0} {
        return [list "master $shadow(master,$inst) of $inst has no signal pin $pin"]
    }
    return [list "" $inst $pin [dict get $given -net] [pin_net $inst $pin]]
}

proc ::basilisk::check_connect {given} {
    variable shadow
    lassign [check_pin $given] found inst pin net now
    if {$found ne ""} {
        return $found
    }
    if {$now ne ""} {
        return "pin $inst/$pin is connected to net $now"
    }
    load_net $net
    if {!$shadow(net,$net)} {
        return "net $net does not exist"
    }
    set_pin_net $inst $pin $net
    return ""
}

proc ::basilisk::check_disconnect {given} {
    lassign [check_pin $given] found inst pin net now
    if {$found ne ""} {
        return $found
    }
    if {$now eq ""} {
        return "pin $inst/$pin is unconnected"
    }
    if {$now ne $net} {
        return "pin $inst/$pin is connected to net $now"
    }
    set_pin_net $inst $pin ""
    return ""
}

proc ::basilisk::check_swap_master {given} {
    variable shadow
    lassign [check_inst $given] found inst
    if {$found ne ""} {
        return $found
    }
    set from [dict get $given -from]
    set to [dict get $given -to]
    if {$shadow(master,$inst) ne $from} {
        return "instance $inst has master $shadow(master,$inst)"
    }
    set master [find_master $to]
    if {$master eq ""} {
        return "master $to does not exist"
    }
    set old [signal_pins [find_master $from]]
    set new [signal_pins $master]
    if {$old ne $new} {
        return "master $to has signal pins {$new}, $from has {$old}"
    }
    set shadow(master,$inst) $to
    return ""
}

proc ::basilisk::check_place_inst {given} {
    variable shadow
    lassign [check_inst $given] found inst
    if {$found ne ""} {
        return $found
    }
    set expected [to_dbu [dict get $given -from]]
    if {$shadow(location,$inst) ne $expected} {
        return "instance $inst is at [to_microns $shadow(location,$inst)]"
    }
    set shadow(location,$inst) [to_dbu [dict get $given -to]]
    return ""
}

# Apply pass

proc ::basilisk::apply_changes {changes {keep_undo 0}} {
    variable undo
    variable kept
    set undo {}
    foreach change $changes {
        lassign $change file line verb given text
        if {[catch {apply_$verb $given} message]} {
            set reverted [revert]
            error "basilisk: $file line $line: $text: the edit failed ($message)\
                after the check pass; $reverted"
        }
    }
    if {$keep_undo} {
        set kept $undo
    }
    set undo {}
}

# Each edit records how to take it back. The proc returns nothing, so that no
# caller holds on to the growing list and forces a copy on every append.
proc ::basilisk::remember {args} {
    variable undo
    lappend undo $args
    return
}

# An edit that fails after a clean check pass is a bug; the undo log puts the
# database back so that the list still applies whole or not at all.
proc ::basilisk::revert {} {
    variable undo
    set failed 0
    foreach step [lreverse $undo] {
        if {[catch {uplevel #0 $step}]} {
            incr failed
        }
    }
    set undo {}
    if {$failed} {
        return "$failed edits could not be undone, so the database is inconsistent"
    }
    return "every earlier edit was undone"
}

# Object that a lookup found, or an error naming what it looked for
proc ::basilisk::must_exist {object what} {
    if {$object eq "NULL"} {
        error "$what not found"
    }
    return $object
}

proc ::basilisk::block_net {name} {
    return [must_exist [[ord::get_db_block] findNet $name] "net $name"]
}

proc ::basilisk::block_inst {name} {
    return [must_exist [[ord::get_db_block] findInst $name] "instance $name"]
}

proc ::basilisk::block_iterm {inst pin} {
    return [must_exist [[block_inst $inst] findITerm $pin] "pin $inst/$pin"]
}

proc ::basilisk::apply_begin {given} {
}

proc ::basilisk::apply_commit {given} {
}

proc ::basilisk::apply_add_net {given} {
    set name [dict get $given -net]
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} {
        error "dbNet_create refused $name"
    }
    remember odb::dbNet_destroy $net
}

proc ::basilisk::apply_remove_net {given} {
    set net [block_net [dict get $given -net]]
    set type [$net getSigType]
    odb::dbNet_destroy $net
    remember ::basilisk::restore_net [dict get $given -net] $type
}

proc ::basilisk::restore_net {name type} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType $type
}

# Orientation from the row the location falls in, as the placer would give it.
proc ::basilisk::row_orient {block y} {
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$y >= [$box yMin] && $y < [$box yMax]} {
            return [$row getOrient]
        }
    }
    return R0
}

proc ::basilisk::apply_add_inst {given} {
    set block [ord::get_db_block]
    set name [dict get $given -inst]
    set master [find_master [dict get $given -master]]
    set inst [odb::dbInst_create $block $master $name]
    if {$inst eq "NULL"} {
        error "dbInst_create refused $name"
    }
    remember odb::dbInst_destroy $inst
    set units [$block getDbUnitsPerMicron]
    lassign [dict get $given -location] x y
    set x [expr {round($x * $units)}]
    set y [expr {round($y * $units)}]
    $inst setOrient [row_orient $block $y]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

proc ::basilisk::apply_remove_inst {given} {
    set inst [block_inst [dict get $given -inst]]
    set saved [list [dict get $given -inst] [[$inst getMaster] getName] \
        [$inst getOrient] [$inst getLocation] [$inst getPlacementStatus]]
    odb::dbInst_destroy $inst
    remember ::basilisk::restore_inst {*}$saved
}

proc ::basilisk::restore_inst {name master orient location status} {
    set inst [odb::dbInst_create [ord::get_db_block] [find_master $master] $name]
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus $status
}

proc ::basilisk::apply_connect {given} {
    set iterm [block_iterm [dict get $given -inst] [dict get $given -pin]]
    $iterm connect [block_net [dict get $given -net]]
    remember ::basilisk::undo_pin [dict get $given -inst] [dict get $given -pin] ""
}

proc ::basilisk::apply_disconnect {given} {
    set iterm [block_iterm [dict get $given -inst] [dict get $given -pin]]
    $iterm disconnect
    remember ::basilisk::undo_pin [dict get $given -inst] [dict get $given -pin] \
        [dict get $given -net]
}

proc ::basilisk::undo_pin {inst pin net} {
    set iterm [block_iterm $inst $pin]
    $iterm disconnect
    if {$net ne ""} {
        $iterm connect [block_net $net]
    }
}

proc ::basilisk::apply_swap_master {given} {
    set inst [block_inst [dict get $given -inst]]
    if {![$inst swapMaster [find_master [dict get $given -to]]]} {
        error "swapMaster refused [dict get $given -to]"
    }
    remember ::basilisk::undo_swap [dict get $given -inst] [dict get $given -from]
}

proc ::basilisk::undo_swap {name master} {
    [block_inst $name] swapMaster [find_master $master]
}

proc ::basilisk::apply_place_inst {given} {
    set block [ord::get_db_block]
    set inst [block_inst [dict get $given -inst]]
    remember ::basilisk::undo_place [dict get $given -inst] \
        [$inst getLocation] [$inst getPlacementStatus]
    set units [$block getDbUnitsPerMicron]
    lassign [dict get $given -to] x y
    $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        $inst setPlacementStatus PLACED
    }
}

proc ::basilisk::undo_place {name location status} {
    set inst [block_inst $name]
    $inst setLocation {*}$location
    $inst setPlacementStatus $status
}
