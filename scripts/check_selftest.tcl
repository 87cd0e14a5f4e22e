# Flow check self-test

set root [pwd]
set database [file normalize $::env(DATABASE)]
set work [file normalize $::env(SELFTEST_DIR)]
set pnr_run $::env(PNR_RUN)

# Replace text in the case's copy of a file
proc patch {path old new} {
    global case_dir
    set file [file join $case_dir $path]
    set channel [open $file r]
    set text [read $channel]
    close $channel
    if {[string first $old $text] < 0} {
        error "patch: '$old' not found in $path"
    }
    set channel [open $file w]
    puts -nonewline $channel [string map [list $old $new] $text]
    close $channel
}

# Keep the case's edit of the placed database
proc edit {script} {
    global edit_script
    set edit_script $script
}

# Run a script in the place and route tool, and return its status and output
proc run_pnr {directory script settings} {
    global pnr_run
    set here [pwd]
    cd $directory
    set status [catch {exec env {*}$settings {*}$pnr_run $script 2>@1} output options]
    cd $here
    set code 0
    if {$status} {
        set code [lindex [dict get $options -errorcode] end]
        if {![string is integer -strict $code]} { set code 1 }
    }
    return [list $code $output]
}

set passed 0
set failed 0
foreach case_file [lsort [glob -directory tests/cases *.tcl]] {
    set name [file rootname [file tail $case_file]]
    set case_dir [file join $work $name]
    file delete -force $case_dir
    file mkdir $case_dir
    file copy constraints [file join $case_dir constraints]
    set expect ""
    set edit_script ""
    puts "check_selftest: $name"

    # Spoil the inputs
    if {[catch {source $case_file} message]} {
        puts "check_selftest: FAIL  $name could not be set up: $message"
        incr failed
        continue
    }
    set case_database $database
    if {$edit_script ne ""} {
        set case_database [file join $case_dir spoiled.odb]
        set script [file join $case_dir spoil.tcl]
        set channel [open $script w]
        puts $channel "read_db $database\n$edit_script\nwrite_db $case_database"
        close $channel
        lassign [run_pnr $case_dir $script {}] code output
        if {$code != 0 || ![file exists $case_database]} {
            puts "check_selftest: FAIL  $name could not edit the database: [lindex [split [string trim $output] \n] end]"
            incr failed
            continue
        }
    }

    # Run the flow check on the spoiled copy. A case passes only where the
    # check fails, each expect pattern matches a failure that it prints, and
    # no failure is left unmatched, so that no other fault hides behind it.
    lassign [run_pnr $case_dir [file join $root scripts/check_flow.tcl] [list DATABASE=$case_database]] code output
    set failures [regexp -all -inline -line {^check_flow: FAIL .*$} $output]
    set stray [lsearch -all -inline -not -regexp $failures [join $expect |]]
    set missing [lmap pattern $expect {expr {[llength [lsearch -regexp $failures $pattern]] ? [continue] : $pattern}}]
    if {$code == 0} {
        puts "check_selftest: FAIL  $name passed the flow check"
        incr failed
    } elseif {[llength $stray] || [llength $missing]} {
        puts "check_selftest: FAIL  $name failed otherwise than expected (missing: [join $missing {; }])"
        foreach line [expr {[llength $failures] ? $failures : [lrange [split [string trim $output] \n] end-4 end]}] {
            puts "    $line"
        }
        incr failed
    } else {
        foreach line $failures {
            puts "    $line"
        }
        puts "check_selftest: pass  $name"
        incr passed
    }
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
