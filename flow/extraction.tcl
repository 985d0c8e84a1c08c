# EXTRACTION AT SIGN-OFF'S CORNERS
# Sign-off extracts with the kit's rules, takes every via at the technology LEF's
# resistance and scales the capacitance by corner. The platform's RC script sets the
# vias to a tenth of the LEF's figure (2 ohms a cut against 20), which made long nets
# and the clock tree read up to 0.78 ns fast, so the LEF's own figures go back on every
# cut layer before the flow extracts (runs record 027).
set ::extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set ::corner_capacitance {slow 1.12 typ 1.0 fast 0.88}

set tech [ord::get_db_tech]
set lef [open $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef]
set lef_layer ""
foreach line [split [read $lef] \n] {
    if {[regexp {^LAYER (\S+)} $line -> lef_layer]} {
        continue
    }
    if {[regexp {^END } $line]} {
        set lef_layer ""
    } elseif {$lef_layer ne "" && [regexp {^\s+RESISTANCE ([0-9.]+) ;} $line -> ohms]} {
        set layer [$tech findLayer $lef_layer]
        if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
            $layer setResistance $ohms
        }
    }
}
close $lef

# Extracts the routed wires, writes them to SPEF at one corner's capacitance and
# hands that file to the timer.
proc extract_at_corner {corner spef} {
    extract_parasitics -ext_model_file $::extraction_rules
    write_spef $spef
    set scale [dict get $::corner_capacitance $corner]
    if {$scale != 1.0} {
        set file [open $spef]
        set text [read $file]
        close $file
        if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" text]} {
            error "extraction: no C_UNIT line in $spef"
        }
        set file [open $spef w]
        puts -nonewline $file $text
        close $file
    }
    read_spef $spef
}

# Writes the kit's rules with the capacitance of one corner, for steps that extract
# by themselves. Each table row is distance, coupling, fringe and resistance.
proc corner_rules {corner path} {
    set scale [dict get $::corner_capacitance $corner]
    set file [open $::extraction_rules]
    set lines {}
    foreach line [split [read $file] \n] {
        set words [regexp -inline -all {\S+} $line]
        if {[llength $words] == 4 && [string is double -strict [lindex $words 0]]} {
            lassign $words distance coupling fringe resistance
            set line [format "%s %.6g %.6g %s" $distance [expr {$coupling * $scale}] [expr {$fringe * $scale}] $resistance]
        }
        lappend lines $line
    }
    close $file
    set file [open $path w]
    puts $file [join $lines \n]
    close $file
    return $path
}
