# Rectangles of the routed wiring of the nets in NET_NAMES, one line each: net, layer, x0 y0 x1 y1 in um.
read_db $::env(STAGE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set handle [open $::env(SHAPES_OUT) w]
foreach name $::env(NET_NAMES) {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "net shapes: no net $name"
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        error "net shapes: $name has no wiring"
    }
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set shape [odb::dbShape]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set layer [[$shape getTechVia] getName]
        } else {
            set layer [[$shape getTechLayer] getName]
        }
        puts $handle [format "%s %s %.3f %.3f %.3f %.3f" $name $layer [expr {double([$shape xMin]) / $dbu}] \
            [expr {double([$shape yMin]) / $dbu}] [expr {double([$shape xMax]) / $dbu}] \
            [expr {double([$shape yMax]) / $dbu}]]
    }
}
close $handle
