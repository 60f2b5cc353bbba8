source flow/settings.tcl

set mode $::env(SIGNOFF_MODE)
set corner $::env(CORNER)
set slice_run build/signoff/tdu_slice
set top_run build/signoff/tdu
set output_dir build/tdu/flat_timing
# The ECO levels name their own sign-off runs and output folder.
foreach {name variable} {SLICE_RUN slice_run TOP_RUN top_run FLAT_TIMING_DIR output_dir} {
    if {[info exists ::env($name)]} {
        set $variable $::env($name)
    }
}
file mkdir $output_dir

# INPUTS
# Both levels as their sign-off runs wrote them: the final netlists and the
# parasitics of each corner.
set corners {slow SS fast FF}
if {![dict exists $corners $corner]} {
    puts "FAIL flat timing: unknown corner $corner"
    exit 1
}
# One corner a session, as sign-off times them: with both loaded, the
# annotation report read none of the parasitics that were read by corner.
set corners [dict create $corner [dict get $corners $corner]]
set inputs [list $slice_run/layout/final.v $top_run/layout/final.v]
if {[info exists ::env(KIT_DIR)]} {
    lappend inputs $::env(KIT_DIR)/kit.tcl
}
foreach {corner tag} $corners {
    lappend inputs $slice_run/parasitics/$tag.spef $top_run/parasitics/$tag.spef
}
set missing 0
foreach file $inputs {
    if {![file readable $file]} {
        puts "FAIL flat timing: $file is missing"
        incr missing
    }
}
if {$missing} {
    exit 1
}

# LIBRARIES
# A kit update replaces the platform's standard cells with its own Liberty,
# as the ECO levels' sign-off reads them. It has no view of the register
# files, which keep the platform's.
if {[info exists ::env(KIT_DIR)]} {
    source $::env(KIT_DIR)/kit.tcl
}

# The sequential cells are read from copies whose clock gates have no
# condition on the falling-only CLK to GCLK arc, as sign-off reads them.
# Shift holds the scan enable high, which makes that condition true and
# disables the default arc, and the gate then passes no rising edge.
set liberty_dir $output_dir/liberty
file mkdir $liberty_dir
set mended 0
foreach lib [concat [set ${corner}_libs] $macro_libs] {
    if {[string match *_SEQ_* [file tail $lib]]} {
        set channel [open $lib]
        set text [read $channel]
        close $channel
        set pattern {(combinational_fall;)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";}
        if {![regsub -all $pattern $text {\1} text]} {
            puts "FAIL flat timing: no clock gate arc to mend in $lib"
            exit 1
        }
        set lib $liberty_dir/[file tail $lib]
        set channel [open $lib w]
        puts -nonewline $channel $text
        close $channel
        incr mended
    }
    read_liberty $lib
}
if {!$mended} {
    puts "FAIL flat timing: no sequential Liberty to mend"
    exit 1
}

# NETLISTS
read_verilog $slice_run/layout/final.v
read_verilog $top_run/layout/final.v
# A cell that no Liberty holds, such as one the kit update withdrew, is
# linked as a black box with only a warning and drops out of the timing,
# so it fails the run.
sta::redirect_string_begin
link_design tdu
set link_report [sta::redirect_string_end]
puts -nonewline $link_report
set unknown {}
foreach {line cell} [regexp -all -inline {module (\S+) not found} $link_report] {
    lappend unknown $cell
}
if {[llength $unknown]} {
    set unknown [lsort -unique $unknown]
    puts "FAIL flat timing: [llength $unknown] cells in no Liberty, for example [lrange $unknown 0 4]"
    exit 1
}

# PARASITICS
# The slice's nets are read into each of its eight instances.
set slices [get_cells -filter "ref_name == tdu_slice" *]
if {[llength $slices] != 8} {
    puts "FAIL flat timing: [llength $slices] slice instances in the top's netlist"
    exit 1
}
set tag [dict get $corners $corner]
read_spef $top_run/parasitics/$tag.spef
foreach slice $slices {
    read_spef -path [get_full_name $slice] $slice_run/parasitics/$tag.spef
}

# CONSTRAINTS
# The top's SDC with propagated clocks. The register files inside the slices
# have only a typical view, so they take 10% as in the slice's own SDC.
set ::clock_tree_built 1
read_sdc constraints/tdu.sdc
set register_files [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $register_files
set_timing_derate -late -cell_delay 1.10 $register_files

# ANNOTATION
# A net that no SPEF covers would be timed as a bare pin load. A driver
# that drives no load, such as a register file's unused read bit, has no
# net to annotate and is counted apart.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
    puts $annotation
    puts "FAIL flat timing: the annotation report has no count of unannotated drivers"
    exit 1
}
set unannotated {}
set unloaded 0
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    # An input port's net has the port's name.
    set pin [get_pins -quiet $name]
    set nets [get_nets -quiet -of_objects $pin]
    if {![llength $pin] && [llength [get_ports -quiet $name]] == 1} {
        set pin [get_ports $name]
        set nets [get_nets -quiet $name]
    }
    if {[llength $pin] != 1} {
        puts "FAIL flat timing: cannot read annotation line '$line'"
        exit 1
    }
    set loads 0
    foreach net $nets {
        set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    }
    if {$loads} {
        lappend unannotated $name
    } else {
        incr unloaded
    }
}
if {[llength $unannotated]} {
    puts "FAIL flat timing: [llength $unannotated] drivers without parasitics, for example [lrange $unannotated 0 4]"
    exit 1
}
puts "flat timing: $listed unannotated drivers, $unloaded of them with no load"

# CLOCKS
# A register whose clock pin misses either edge of its clock has no checks
# and drops out of the slacks below without a word.
set clock_pins [all_registers -clock_pins]
set unclocked {}
foreach pin $clock_pins {
    set clocked [llength [get_property $pin clocks]]
    foreach property {arrival_max_rise arrival_max_fall} {
        set arrival [get_property $pin $property]
        if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
            set clocked 0
        }
    }
    if {!$clocked} {
        lappend unclocked [get_full_name $pin]
    }
}
if {![llength $clock_pins]} {
    puts "FAIL flat timing: no register clock pins in $mode"
    exit 1
}
if {[llength $unclocked]} {
    puts "FAIL flat timing: [llength $unclocked] of [llength $clock_pins] register clock pins without a clock in $mode, for example [lrange $unclocked 0 4]"
    exit 1
}
puts "flat timing: [llength $clock_pins] register clock pins, all clocked in $mode"

# REPORTS
set lines {}
set failures 0
foreach corner [dict keys $corners] {
    foreach {check side} {setup max hold min} {
        set slack [sta::worst_slack -$side]
        set slack [expr {$slack > 1e20 ? "none" : [format %.1f $slack]}]
        lappend lines [format "%-6s %-5s %-5s %8s ps" $mode [dict get $corners $corner] $check $slack]
        if {$slack ne "none" && $slack < 0} {
            incr failures
        }
        report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded \
            -fields {slew cap fanout} > $output_dir/${mode}_[dict get $corners $corner]_$check.txt
    }
}
set summary [open $output_dir/${mode}_${corner}_summary.txt w]
puts $summary [join $lines \n]
close $summary
puts [join $lines \n]

if {$failures} {
    puts "FAIL flat timing: $failures negative slacks in $mode at $corner"
    exit 1
}
puts "flat timing: $mode meets setup and hold at $corner"
