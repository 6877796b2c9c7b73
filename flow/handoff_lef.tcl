foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
}
read_def $::env(HANDOFF_DEF)

write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)

# keep-out
# The abstract covers the whole die on every layer it uses. The keep-out holds no cells and nothing of
# the top below M6, so its box is cut out of the implant layers and of the layers that the layout
# obstructs there, and the monitor can be placed in it from this view.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set blockages [$block getBlockages]
if {[llength $blockages] != 1} {
    error "expected the keep-out as the only placement blockage, found [llength $blockages]"
}
set keepout [[lindex $blockages 0] getBBox]
set open {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] != [$keepout xMin] || [$box yMin] != [$keepout yMin]
        || [$box xMax] != [$keepout xMax] || [$box yMax] != [$keepout yMax]} {
        error "an obstruction on [[$box getTechLayer] getName] is not the keep-out's box"
    }
    lappend open [[$box getTechLayer] getName]
}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "IMPLANT"} {
        lappend open [$layer getName]
    }
}
if {[$keepout xMin] != [$die xMin] || [$keepout yMin] != [$die yMin]} {
    error "the keep-out is not at the die's south-west corner"
}

proc microns {value} {
    format %.3f [expr {double($value) / $::dbu}]
}
set whole [format "RECT  %s %s %s %s ;" [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
set around [list \
    [format "RECT  %s %s %s %s ;" [microns [$keepout xMax]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]] \
    [format "RECT  %s %s %s %s ;" [microns [$die xMin]] [microns [$keepout yMax]] [microns [$keepout xMax]] [microns [$die yMax]]]]

set file [open $::env(HANDOFF_LEF)]
set lines [split [read $file] \n]
close $file
set obstructions 0
set layer ""
set cut {}
set out {}
foreach line $lines {
    if {[regexp {^\s+OBS\s*$} $line]} {
        set obstructions 1
    } elseif {[regexp {^\s+END\s*$} $line]} {
        set obstructions 0
    }
    if {[regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
        lappend out $line
        continue
    }
    if {$obstructions && $layer in $open && [regexp {^(\s+)RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> indent x0 y0 x1 y1]} {
        set box [format "RECT  %.3f %.3f %.3f %.3f ;" $x0 $y0 $x1 $y1]
        if {$box ne $whole} {
            error "$layer in the abstract is not one rectangle over the die: $line"
        }
        foreach rect $around {
            lappend out "$indent$rect"
        }
        lappend cut $layer
        continue
    }
    lappend out $line
}
set absent [lmap name $open {
    if {$name in $cut || [[[ord::get_db_tech] findLayer $name] getType] eq "IMPLANT"} continue
    set name
}]
if {[llength $absent]} {
    error "the abstract has no obstruction on [join $absent {, }] to open over the keep-out"
}
set file [open $::env(HANDOFF_LEF) w]
puts -nonewline $file [join $out \n]
close $file
puts "keep-out [microns [$keepout xMax]] x [microns [$keepout yMax]] um opened on [join [lsort $cut] {, }]"
