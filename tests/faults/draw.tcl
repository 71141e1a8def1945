#!/usr/bin/env tclsh
# usage: tclsh tests/faults/draw.tcl SEED GROUP FILE... >> tests/faults/table.tsv
# GROUP names the check that must catch the fault (unit, grid, timing, floorplan)

set seed [lindex $argv 0]
set group [lindex $argv 1]
set files [lrange $argv 2 end]
expr {srand($seed)}

# fixed operator list, tried in order from a random start
set operators {relational arithmetic constant logical negation deletion}

proc mutate {operator text comment} {
    switch $operator {
        relational {
            foreach {from to} {{<=} {<} {>=} {>} { < } { <= } { > } { >= } {==} {!=} {!=} {==}} {
                set at [string first $from $text]
                if {$at >= 0} {
                    return [string replace $text $at [expr {$at + [string length $from] - 1}] $to]
                }
            }
        }
        arithmetic {
            foreach {from to} {{ + } { - } { - } { + } { * } { / } {+= } {-= }} {
                set at [string first $from $text]
                if {$at >= 0} {
                    return [string replace $text $at [expr {$at + [string length $from] - 1}] $to]
                }
            }
        }
        constant {
            if {[regexp -indices {(?:^|[^A-Za-z_0-9.])([0-9]+\.?[0-9]*)(?![A-Za-z_0-9])} $text -> span]} {
                lassign $span first last
                set value [string range $text $first $last]
                set changed [expr {$value == 0 ? 1 : $value * 2}]
                return [string replace $text $first $last $changed]
            }
        }
        logical {
            foreach {from to} {{&&} {||} {||} {&&}} {
                set at [string first $from $text]
                if {$at >= 0} {
                    return [string replace $text $at [expr {$at + 1}] $to]
                }
            }
        }
        negation {
            if {[regexp -indices {if \((.*)\)} $text -> span]} {
                lassign $span first last
                return [string replace $text $first $last "!([string range $text $first $last])"]
            }
            if {[regexp -indices {if \{(.*)\}} $text -> span]} {
                lassign $span first last
                return [string replace $text $first $last "!([string range $text $first $last])"]
            }
        }
        deletion {
            # only a whole statement, so that the copy still builds
            set trimmed [string trim $text]
            foreach pair [list [list \x28 \x29] [list \x7b \x7d] [list \x5b \x5d]] {
                lassign $pair open close
                if {[llength [split $trimmed $open]] != [llength [split $trimmed $close]]} {
                    return ""
                }
            }
            set last [string index $trimmed end]
            if {$comment eq "//" && $last ne ";"} {
                return ""
            }
            if {$comment eq "//" && [regexp {^(const |static |auto |unsigned |std::|int |double |bool |char |[A-Z][A-Za-z0-9_:<>]* [a-z_])} $trimmed]} {
                return ""
            }
            if {$comment eq "#" && [regexp {^(set|proc|variable|namespace) } $trimmed]} {
                return ""
            }
            if {$last eq "\x5c" || $last eq "\x7b"} {
                return ""
            }
            return "$comment [string trimleft $text]"
        }
    }
    return ""
}

proc comment_for {file} {
    if {[string match *.cpp $file] || [string match *.h $file]} {
        return "//"
    }
    return "#"
}

# candidate lines: code, not blank, not a comment or brace alone
set candidates {}
foreach file $files {
    set handle [open $file]
    set number 0
    foreach text [split [read $handle] "\n"] {
        incr number
        set trimmed [string trim $text]
        if {$trimmed eq "" || [string match "#*" $trimmed] || [string match "//*" $trimmed]} continue
        if {[regexp {^[\{\}\(\);]+$} $trimmed]} continue
        if {[string first "\t" $text] >= 0} continue
        if {[string match "#include*" $trimmed] || [string match "namespace*" $trimmed]} continue
        lappend candidates [list $file $number $text]
    }
    close $handle
}
if {[llength $candidates] == 0} {
    puts stderr "draw: no candidate lines"
    exit 1
}

# draw lines until one takes an operator
while 1 {
    lassign [lindex $candidates [expr {int(rand() * [llength $candidates])}]] file number text
    set start [expr {int(rand() * [llength $operators])}]
    for {set step 0} {$step < [llength $operators]} {incr step} {
        set operator [lindex $operators [expr {($start + $step) % [llength $operators]}]]
        set faulty [mutate $operator $text [comment_for $file]]
        if {$faulty ne "" && $faulty ne $text} {
            puts [join [list $group $file $number $operator $text $faulty] "\t"]
            exit 0
        }
    }
}
