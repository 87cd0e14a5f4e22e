# Equivalence of a placed netlist with the RTL

set action [lindex $argv 0]
set root [pwd]
set work [file normalize $::env(EQUIV_DIR)]
set database [file normalize $::env(DATABASE)]
set threads $::env(THREADS)

# Run a command with its output in a log, and return its exit code
proc run {log args} {
    set status [catch {exec {*}$args >& $log} message options]
    if {!$status} { return 0 }
    set code [lindex [dict get $options -errorcode] end]
    if {[lindex [dict get $options -errorcode] 0] ne "CHILDSTATUS"} {
        puts "equiv: could not run [lindex $args 0]: $message"
        return 5
    }
    return $code
}

proc read_file {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

# Write the reference from the RTL, without the scan outputs
proc write_reference {folder} {
    global root threads
    set command [list $::env(SYNTH) ref --top $::env(TOP) --threads $threads \
        --lib $::env(CELL_LIB) --lib [file normalize $::env(SRAM_LIB)] \
        --remove-port scan_out --findings $folder/in/ref.findings \
        -o $folder/in/ref.v]
    cd $root
    if {[run $folder/reference.log {*}$command {*}$::env(RTL_FILES)]} {
        puts "equiv: the reference could not be written, see $folder/reference.log"
        exit 1
    }
}

# Write the netlist of the database, with an optional edit
proc write_netlist {folder edit} {
    global root database
    cd $root
    set env_settings [list DATABASE=$database NETLIST=$folder/in/net.v NETLIST_EDIT=$edit]
    if {[run $folder/netlist.log env {*}$env_settings {*}$::env(PNR_RUN) tools/equiv_netlist.tcl]} {
        puts "equiv: the netlist could not be written, see $folder/netlist.log"
        exit 1
    }
}

# Write the job and run the checker, and return its exit code and verdict
proc check {folder} {
    global root threads verdict
    set job [string map [list \
        @TOP@ $::env(TOP) \
        @CELL_LIB@ $::env(CELL_LIB) \
        @SRAM_LIB@ [file normalize $::env(SRAM_LIB)] \
        @THREADS@ $threads \
        @CLOCK_GATES@ $::env(CLOCK_GATES) \
        @BUDGET_S@ $::env(BUDGET_S)] [read_file $root/tools/equiv.yaml]]
    set channel [open $folder/job.yaml w]
    puts -nonewline $channel $job
    close $channel

    cd $folder
    file delete -force report.json
    set code [run checker.log $::env(EQUIV) --config job.yaml]
    cd $root

    set verdict ""
    set log [read_file $folder/checker.log]
    if {[regexp {Verdict: ([^\n]*)} $log -> verdict]} {
        puts "equiv: $verdict"
    } else {
        puts "equiv: no verdict, see $folder/checker.log"
    }
    if {[file exists $folder/report.json]} {
        set report [read_file $folder/report.json]
        if {[regexp {"wall_s":\s*([0-9.]+)} $report -> wall] &&
            [regexp {"peak_rss_mb":\s*([0-9]+)} $report -> memory]} {
            puts [format "equiv: %.0f s, %d MB peak" $wall $memory]
        }
    }
    return $code
}

# Make a work folder
# The checker refuses paths through symbolic links and inputs in its own
# folder, so each check runs in the real path of its folder, with the
# reference and the netlist in in/ below it.
proc prepare {folder} {
    foreach name {in job.yaml report.json eqcheck.log checker.log reference.log netlist.log} {
        file delete -force $folder/$name
    }
    file mkdir $folder/in
}

switch -- $action {
    prove {
        # Prove the netlist
        prepare $work
        puts "equiv: writing the reference"
        write_reference $work
        puts "equiv: writing the netlist of [file tail $database]"
        write_netlist $work ""
        puts "equiv: checking in $work"
        set code [check $work]
        if {$code != 0} {
            puts "equiv: FAIL, exit $code of the checker"
            exit 1
        }
        puts "equiv: pass"
    }
    selftest {
        # Each edited netlist must be found unequal
        set passed 0
        set failed 0
        foreach case_file [lsort [glob -directory [lindex $argv 1] *.tcl]] {
            set name [file rootname [file tail $case_file]]
            set folder $work/selftest/$name
            puts "equiv_selftest: $name"
            prepare $folder
            write_reference $folder
            write_netlist $folder [file normalize $case_file]
            foreach line [split [read_file $folder/netlist.log] \n] {
                if {[string match "equiv_edit:*" $line]} { puts $line }
            }
            set code [check $folder]

            # Accept a difference that the checker can only name
            # A register that the RTL keeps and nothing reads has no partner
            # in the netlist, and then a difference behind registers ends
            # with no answer (exit 2) that names the differing point.
            if {$code == 1} {
                puts "equiv_selftest: pass  $name is not equivalent"
                incr passed
            } elseif {$code == 2 && [regexp {unmatched-registers (\S+) differs} $verdict -> point]} {
                puts "equiv_selftest: pass  $name differs at $point"
                incr passed
            } else {
                puts "equiv_selftest: FAIL  $name gave exit $code, not 1"
                incr failed
            }
        }
        puts "$passed passed, $failed failed"
        exit [expr {$failed > 0}]
    }
    default {
        puts "equiv: unknown action '$action'"
        exit 1
    }
}
