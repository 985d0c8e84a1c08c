# HAND-OFF VIEWS AT ONE CORNER
# Each corner is written in a session of its own, so the fast view never takes the slow
# corner's delays. The input drivers of the SDC are replaced by ideal ones, because a
# driving cell would count the slow library's buffer into every arc of the model.
set corner $::env(CORNER)
set platform $::env(PLATFORM_DIR)
set out $::env(VIEWS_DIR)
set read_macros 1
source [file dirname [info script]]/corner_libraries.tcl
read_db $::env(ODB_FILE)
source $platform/setRC.tcl
source $::env(ZAP_FLOW)/extraction.tcl

# PARASITICS
# Extracted at sign-off's corner, before the constraints, since port budgets count from
# the tree's mean arrival, which they compute when read.
set mode $::env(ZAP_MODE)
extract_at_corner $corner $out/zap_engine_${cell_view}_$mode.spef
file rename -force $out/zap_engine_${cell_view}_$mode.spef $out/zap_engine_$cell_view.spef
set ::clock_tree_built 1
read_sdc $::env(ZAP_SDC)

# CONSTRAINTS OF EACH MODE
# A session in shift mode writes that mode's constraints alone.
write_sdc $out/zap_engine_$mode.sdc
if {$mode ne "func"} {
    exit
}

# TIMING MODEL
# In functional mode, with ideal input drivers.
set_drive 0 [all_inputs]
write_timing_model -library_name zap_engine_$corner $out/zap_engine_$cell_view.lib

# CORNER-FREE VIEWS
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/zap_engine.lef
    write_verilog $out/zap_engine.v
}

# SPARE MAP
# One line a spare cell or tie, for the metal-only change that will use them: instance,
# master, lower-left corner and orientation, cluster, and whether a change has used it
# (a pin off its tie, or its output wired).
if {$corner eq "slow"} {
    set units [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set lines {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^spare_(\d+)_} [$inst getName] -> cluster]} {
            continue
        }
        lassign [$inst getLocation] x y
        set state free
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            if {![string match spare_*_tie_* [$net getName]]
                && ([$iterm isInputSignal] || [llength [$net getITerms]] > 1)} {
                set state used
            }
        }
        lappend lines [format "%s\t%s\t%.2f\t%.2f\t%s\t%s\t%s" [$inst getName] [[$inst getMaster] getName] \
            [expr {$x / $units}] [expr {$y / $units}] [$inst getOrient] $cluster $state]
    }
    if {![llength $lines]} {
        error "views: no spare cells in the database"
    }
    set map [open $out/zap_engine_spares.tsv w]
    puts $map "instance\tmaster\tx_um\ty_um\torientation\tcluster\tstate"
    puts $map [join [lsort $lines] \n]
    close $map
    set count [llength $lines]
    puts "views: $count spare cells and ties in the spare map"
}

# FOOTPRINT
# The abstract blocks the whole bounding box on every layer. The block owns Metal1 to
# TopMetal1 over the L alone, so its obstructions are redrawn as the L, the notch is
# left to the demodulator and TopMetal2 to the SoC. An OVERLAP polygon gives the L to
# the SoC's placer.
if {$corner eq "slow"} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
            set notch $box
        }
    }
    set units [expr {double([$block getDbUnitsPerMicron])}]
    set width [expr {[$die xMax] / $units}]
    set height [expr {[$die yMax] / $units}]
    set notch_x [expr {[$notch xMin] / $units}]
    set notch_y [expr {[$notch yMin] / $units}]

    set top_level [[[ord::get_db_tech] findLayer TopMetal1] getRoutingLevel]
    set obs [list "  OBS" "    LAYER OVERLAP ;"]
    lappend obs [format "      POLYGON 0 0 %.2f 0 %.2f %.2f %.2f %.2f %.2f %.2f 0 %.2f ;" \
        $width $width $notch_y $notch_x $notch_y $notch_x $height $height]
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_level} {
            continue
        }
        lappend obs "    LAYER [$layer getName] ;"
        lappend obs [format "      RECT 0 0 %.2f %.2f ;" $width $notch_y]
        lappend obs [format "      RECT 0 %.2f %.2f %.2f ;" $notch_y $notch_x $height]
    }
    lappend obs "  END"

    set file [open $out/zap_engine.lef]
    set text [read $file]
    close $file
    if {![regsub {\n  OBS\n.*?\n  END\n} $text "\n[join $obs \n]\n" text]} {
        error "views: no OBS section in the abstract"
    }
    set file [open $out/zap_engine.lef w]
    puts -nonewline $file $text
    close $file
}
