#!/usr/bin/env tclsh
# ============================================================================
# check_cells.tcl
# Banned and unapproved cells in netlists and DEF
# ============================================================================

source [file join [file dirname [info script]] cell_list.tcl]

proc read_text {file} {
    set channel [open $file rb]
    if {[string match *.gz $file]} {
        zlib push gunzip $channel
    }
    set text [read $channel]
    close $channel
    return $text
}

# ---------------------------------------------------------------------------
# Verilog netlists
# ---------------------------------------------------------------------------

set verilog_words {
    input output inout wire reg logic tri supply0 supply1 assign parameter
    localparam genvar specify endspecify
}

# {modules} and {instance cell} pairs of a structural netlist. A statement
# that is neither a declaration nor an instance stops the check.
proc verilog_instances {file} {
    global verilog_words

    set text [read_text $file]
    regsub -all {/\*.*?\*/} $text { } text
    regsub -all -line {//.*$} $text {} text
    regsub -all {\(\*.*?\*\)} $text { } text
    regsub -all -line {^\s*`.*$} $text {} text

    set modules {}
    set instances {}
    foreach statement [split $text ";"] {
        regsub -all {\mendmodule\M} $statement { } statement
        set statement [string trim $statement]
        if {$statement eq ""} continue

        if {[regexp {^module\s+(\S+?)\s*[(#]?} $statement -> name]} {
            lappend modules $name
            continue
        }
        if {[lindex [regexp -inline {^\S+} $statement] 0] in $verilog_words} continue

        set pattern {^([A-Za-z_][A-Za-z0-9_$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\s*\[[0-9:]+\])?)\s*\(}
        if {![regexp $pattern $statement -> cell name]} {
            error "$file: can't read statement '[string range $statement 0 80]'"
        }
        lappend instances [list $name $cell]
    }
    return [list $modules $instances]
}

# ---------------------------------------------------------------------------
# DEF
# ---------------------------------------------------------------------------

proc def_instances {file} {
    set text [read_text $file]
    set start [string first "\nCOMPONENTS " $text]
    set end [string first "\nEND COMPONENTS" $text $start]
    if {$start < 0 || $end < 0} {
        error "$file: no COMPONENTS section"
    }
    set section [string range $text $start $end]
    set head [string first ";" $section]
    if {![regexp {^\s*COMPONENTS\s+([0-9]+)\s*$} [string range $section 0 $head-1] -> count]} {
        error "$file: can't read the COMPONENTS count"
    }
    set body [string range $section $head+1 end]

    set instances {}
    foreach entry [split $body ";"] {
        set entry [string trim $entry]
        if {$entry eq ""} continue
        if {![regexp {^-\s+(\S+)\s+(\S+)} $entry -> name cell]} {
            error "$file: can't read component '[string range $entry 0 80]'"
        }
        lappend instances [list $name $cell]
    }
    if {[llength $instances] != $count} {
        error "$file: COMPONENTS says $count, [llength $instances] read"
    }
    return [list {} $instances]
}

# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

proc design_macros {} {
    package require json
    set root [file dirname [file dirname [file normalize [info script]]]]
    set design [::json::json2dict [read_text [file join $root design.json]]]
    return [dict get $design macros]
}

proc check {approved_file macros files} {
    set approved [dict create]
    foreach cell [split [string trim [read_text $approved_file]] \n] {
        dict set approved $cell 1
    }
    if {![dict size $approved]} {
        error "$approved_file holds no cell"
    }
    if {![llength $files]} {
        error "no netlist or DEF given"
    }

    set offences {}
    set total 0
    foreach file $files {
        if {[regexp {\.def(\.gz)?$} $file]} {
            lassign [def_instances $file] modules instances
        } else {
            lassign [verilog_instances $file] modules instances
        }
        if {![llength $instances]} {
            error "$file: no instance found"
        }

        foreach pair $instances {
            lassign $pair name cell
            if {$cell in $modules} continue
            incr total
            set bans [cell_bans $cell]
            if {[llength $bans]} {
                lappend offences [list $file $name $cell [join $bans ,]]
            } elseif {[dict exists $approved $cell]} {
                continue
            } elseif {$cell in $macros} {
                continue
            } elseif {[regexp {^(DECAPx[0-9]+b?|FILLER|FILLERxp5|TAPCELL|TAPCELL_WITH_FILLER)_ASAP7_75t_} $cell]} {
                continue
            } else {
                lappend offences [list $file $name $cell unlisted]
            }
        }
    }

    foreach offence $offences {
        puts [join $offence \t]
    }
    puts "check_cells: [llength $offences] of $total instances in [llength $files] files are banned or unlisted"
    return [llength $offences]
}

if {[file normalize $::argv0] eq [file normalize [info script]]} {
    set usage "usage: tclsh [info script] -approved FILE \[-macros NAMES\] FILE..."
    set approved_file ""
    set macros ""
    set files {}
    for {set i 0} {$i < [llength $::argv]} {incr i} {
        set word [lindex $::argv $i]
        switch -- $word {
            -approved { set approved_file [lindex $::argv [incr i]] }
            -macros   { set macros [lindex $::argv [incr i]] }
            default   { lappend files $word }
        }
    }
    if {$approved_file eq ""} {
        puts stderr $usage
        exit 2
    }

    if {[catch {
        if {$macros eq ""} {
            set macros [design_macros]
        }
        set count [check $approved_file $macros $files]
    } message]} {
        puts stderr "check_cells: $message"
        exit 2
    }
    exit [expr {$count > 0}]
}
