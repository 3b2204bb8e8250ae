#!/usr/bin/env tclsh
# ============================================================================
# cell_list.tcl
# Approved standard cells from the installed Liberty
# ============================================================================

# ---------------------------------------------------------------------------
# Rules
# ---------------------------------------------------------------------------

set cell_rules {
    xp33     "single-fin, one-third drive"
    term3    "AOI or OAI gate with a three-input term"
    adder    "full adder or majority gate"
}

proc cell_base {cell} {
    regsub {_ASAP7_75t_(R|L|SL|SRAM)$} $cell {} base
    return $base
}

proc cell_vt {cell} {
    if {[regexp {_ASAP7_75t_(R|L|SL|SRAM)$} $cell -> vt]} {
        return $vt
    }
    return ""
}

# Compound gates are read as a chain of terms, each letter with the input
# count of its term. AOI321 is an AND3, an AND2 and a single input into a
# NOR, and A2O1A1I is an AND2 into an OR with one more input, into an AND
# with one more input, inverted. A gate is an AOI or OAI when its name starts
# with AOI or OAI, or when it is such a chain ending in I. The non-inverting
# AO and OA cells are not AOI or OAI gates and are kept.
#
# A name that looks like an AOI or OAI but can't be read is an error, so the
# rule never skips it.
proc inverting_terms {base} {
    if {[regexp {^(AOI|OAI)([0-9]+)x} $base -> kind digits]} {
        return [split $digits ""]
    }
    if {[regexp {^((?:[AO][0-9])+)Ix} $base -> chain]} {
        return [regexp -all -inline {[0-9]} $chain]
    }
    if {[regexp {^(AOI|OAI)} $base] || [regexp {^[AO][0-9]} $base]} {
        error "can't read the terms of $base"
    }
    return {}
}

# Every rule that removes the cell, empty for an approved cell.
proc cell_bans {cell} {
    set base [cell_base $cell]
    set bans {}
    if {[regexp {xp33$} $base]} {
        lappend bans xp33
    }
    if {3 in [inverting_terms $base]} {
        lappend bans term3
    }
    if {[regexp {^(FA|MAJ|MAJI)x} $base]} {
        lappend bans adder
    }
    return $bans
}

# ---------------------------------------------------------------------------
# Liberty reading
# ---------------------------------------------------------------------------

proc liberty_cells {file} {
    set channel [open $file rb]
    if {[string match *.gz $file]} {
        zlib push gunzip $channel
    }
    set text [read $channel]
    close $channel

    set cells [regexp -all -inline -line {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $text]
    set names {}
    foreach {match name} $cells {
        lappend names $name
    }
    if {![llength $names]} {
        error "no cell found in $file"
    }
    return $names
}

# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

proc main {out_dir files} {
    global cell_rules

    if {![llength $files]} {
        error "no Liberty file given"
    }

    set all {}
    foreach file $files {
        foreach cell [liberty_cells $file] {
            dict set all $cell 1
        }
    }
    set all [lsort [dict keys $all]]

    set approved {}
    set excluded {}
    set hits [dict create]
    foreach cell $all {
        set bans [cell_bans $cell]
        if {[llength $bans]} {
            lappend excluded [list $cell $bans]
            foreach rule $bans {
                dict incr hits $rule
            }
        } else {
            lappend approved $cell
        }
    }

    # A rule that removes nothing means the kit's names have changed.
    foreach {rule text} $cell_rules {
        if {![dict exists $hits $rule]} {
            error "rule $rule ($text) matches no cell in [llength $files] files"
        }
    }

    file mkdir $out_dir
    set channel [open [file join $out_dir approved_cells.txt] w]
    puts $channel [join $approved \n]
    close $channel

    set channel [open [file join $out_dir dont_use_cells.txt] w]
    puts $channel [join [lmap row $excluded { lindex $row 0 }] \n]
    close $channel

    set channel [open [file join $out_dir excluded_cells.tsv] w]
    puts $channel "cell\trule\treason"
    foreach row $excluded {
        lassign $row cell bans
        set reasons [lmap rule $bans { dict get $cell_rules $rule }]
        puts $channel "$cell\t[join $bans ,]\t[join $reasons {; }]"
    }
    close $channel

    # summary
    puts [format "%-10s %6d" "read" [llength $all]]
    puts [format "%-10s %6d" "approved" [llength $approved]]
    puts [format "%-10s %6d" "excluded" [llength $excluded]]
    foreach {rule text} $cell_rules {
        puts [format "  %-8s %6d  %s" $rule [dict get $hits $rule] $text]
    }
    foreach vt {R L SL SRAM} {
        set count [llength [lsearch -all -inline -regexp $approved "_ASAP7_75t_${vt}\$"]]
        puts [format "%-10s %6d" "approved $vt" $count]
    }
}

if {[info exists ::argv0] && [file normalize $::argv0] eq [file normalize [info script]]} {
    if {[llength $::argv] < 2} {
        puts stderr "usage: tclsh [info script] OUT_DIR LIBERTY..."
        exit 2
    }
    if {[catch {main [lindex $::argv 0] [lrange $::argv 1 end]} message]} {
        puts stderr "cell_list: $message"
        exit 1
    }
}
