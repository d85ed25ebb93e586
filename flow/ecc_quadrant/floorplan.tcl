# Quadrant floorplan

# Swap in the scan flip-flops before any fence takes them, since each swap makes a new instance
source [file join [file dirname [info script]] .. scan_swap.tcl]

# Take the consensus term out of the clock mux
source [file join [file dirname [info script]] clock_mux.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

# Find the tiles and order them by their index
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ecc_tile"} continue
    set index [lindex [regexp -all -inline {\d+} [$inst getName]] end]
    lappend tiles [list $index $inst]
}
set tiles [lmap entry [lsort -integer -index 0 $tiles] { lindex $entry 1 }]
if {[llength $tiles] != 8} {
    error "floorplan: found [llength $tiles] ecc_tile instances, expected 8"
}
set master [[lindex $tiles 0] getMaster]
set tile_width [$master getWidth]
set tile_height [$master getHeight]
puts "floorplan: tile [expr {$tile_width / double($dbu)}] x [expr {$tile_height / double($dbu)}] um"

# Place the tiles west to east, unmirrored, on whole sites and rows
# A tile's scan pins lie on its own M4 tracks and the rest on its M5 tracks. Each origin therefore also
# sits a whole number of M5 pitches from the top's in x and of M4 pitches in y, or the router finds no
# access to those pins.
proc common_multiple {a b} {
    set product [expr {$a * $b}]
    while {$b} {
        lassign [list $b [expr {$a % $b}]] a b
    }
    return [expr {$product / $a}]
}
set tech [ord::get_db_tech]
set x_grid [common_multiple $site_width [[$tech findLayer M5] getPitch]]
set y_grid [common_multiple $row_height [[$tech findLayer M4] getPitch]]
set channel [expr {round($::env(TILE_CHANNEL) * $dbu)}]
set row_width [expr {8 * $tile_width + 7 * $channel}]
set west [expr {[$core xMin] + ([$core dx] - $row_width) / 2}]
set south [expr {round(([$die yMin] + $::env(SOUTH_STRIP) * $dbu) / double($y_grid)) * $y_grid}]
if {$west < [$core xMin] || $south < [$core yMin] || $south + $tile_height > [$core yMax]} {
    error "floorplan: the row of tiles does not fit the core"
}
set origins {}
foreach tile $tiles {
    set x [expr {round(($west + [llength $origins] * ($tile_width + $channel)) / double($x_grid)) * $x_grid}]
    $tile setOrient R0
    $tile setLocation $x $south
    $tile setPlacementStatus FIRM
    lappend origins $x
    puts "floorplan: [$tile getName] at [expr {$x / double($dbu)}] [expr {$south / double($dbu)}]"
}
set north [expr {$south + $tile_height}]

# Take the TSV keep-out from the tile's own obstruction on M9, or else as the northeast 30% by 30%
set keepout [list [expr {round(0.7 * $tile_width)}] [expr {round(0.7 * $tile_height)}] $tile_width $tile_height]
foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getName] ne "M9" || [$box xMin] == 0} continue
    set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "floorplan: keep-out [lmap value $keepout { expr {$value / double($dbu)} }] um in each tile"

# Block the keep-out of each tile on every layer
foreach x $origins {
    lassign $keepout x1 y1 x2 y2
    set box [list [expr {$x + $x1}] [expr {$south + $y1}] [expr {$x + $x2}] [expr {$south + $y2}]]
    odb::dbBlockage_create $block {*}$box
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] ne "ROUTING"} continue
        odb::dbObstruction_create $block $layer {*}$box
    }
}

# Make a fence of the given boxes and put the instances whose names match into it
proc fence {block name patterns boxes} {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    foreach box $boxes {
        odb::dbBox_create $region {*}$box
    }
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach pattern $patterns {
        set matched 0
        foreach inst [$block getInsts] {
            if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
                $group addInst $inst
                incr matched
            }
        }
        if {$matched == 0} { error "floorplan: no instance matches $pattern for fence $name" }
        incr count $matched
    }
    puts "floorplan: $count instances fenced in $name"
}

# Fence each tile's PHY register bank into the north strip. In the south strip, fence its configuration and
# status registers and its two reset copies beside the tile's csr pins, and keep the rest of the strip for the host
# port buffers, which the placement step adds.
# Stop these fences two rows short of the tiles' halo. The placer keeps cells of no fence out of every fence, and
# the repair's buffers belong to none, so without this free lane a net along a strip can be buffered only in the
# channels, a tile's width apart.
set halo [expr {2 * $row_height}]
set lane [expr {2 * $row_height}]
set north_bottom [expr {$north + $halo + $lane}]
set south_top [expr {$south - $halo - $lane}]
foreach tile $tiles x $origins index {0 1 2 3 4 5 6 7} {
    fence $block north_$index [list [format {*\[%d\]?u_phy_regs?*} $index]] \
        [list [list $x $north_bottom [expr {$x + $tile_width}] [$core yMax]]]
    set csr_x {}
    foreach pin [$tile getITerms] {
        if {[string match csr_* [[$pin getMTerm] getName]]} { lappend csr_x [[$pin getBBox] xMin] }
    }
    set low [expr {([tcl::mathfunc::min {*}$csr_x] - 10 * $dbu) / $site_width * $site_width}]
    set high [expr {([tcl::mathfunc::max {*}$csr_x] + 10 * $dbu) / $site_width * $site_width}]
    fence $block csr_$index [list [format {*\[%d\]?u_csr?*} $index] [format {*u_reset?tile_rst_n\[%d\]*} $index] \
        [format {*u_reset?lane_rst_n\[%d\]*} $index]] \
        [list [list $low [$core yMin] $high $south_top]]
    fence $block south_$index {} [list [list $x [$core yMin] $low $south_top] \
        [list $high [$core yMin] [expr {$x + $tile_width}] $south_top]]
}

# Keep the reset synchronizer in the middle channel, beside rst_n, so that the reset copies at both
# ends of the row are equally far
set west_of_middle [expr {[lindex $origins 3] + $tile_width}]
fence $block reset [list {*u_reset?u_sync?*}] \
    [list [list [expr {$west_of_middle + $halo}] [$core yMin] [expr {[lindex $origins 4] - $halo}] [expr {$south + 20 * $dbu}]]]

# Keep both synchronizer stages as they are. A copied or resized stage would no longer be a clean synchronizer.
foreach inst [[$block findGroup reset] getInsts] {
    if {[string match *u_sync* [$inst getName]]} { $inst setDoNotTouch 1 }
}

# Keep the clock mux at the north end of the middle channel, where mclk enters
fence $block clock {} [list [list [expr {$west_of_middle + $halo}] [expr {$north - 20 * $dbu}] \
    [expr {[lindex $origins 4] - $halo}] [$core yMax]]]
foreach pin [[[[lindex $tiles 0] findITerm clk] getNet] getITerms] {
    if {[$pin isOutputSignal]} { [$block findGroup clock] addInst [$pin getInst] }
}
if {[llength [[$block findGroup clock] getInsts]] != 1} { error "floorplan: no single driver of the tiles' clock" }

# Name the fence that each tile pin and port serves
proc strip_of {tiles pin} {
    set inst [$pin getInst]
    set index [lsearch $tiles $inst]
    if {$index < 0} {
        set group [$inst getGroup]
        return [expr {$group eq "NULL" ? "" : [$group getName]}]
    }
    set name [[$pin getMTerm] getName]
    if {[string match phy_* $name]} { return north_$index }
    if {[regexp {^csr_|^rst_n$} $name]} { return csr_$index }
    if {[string match host_* $name]} { return south_$index }
    return ""
}
set bus_widths {}
foreach term [$block getBTerms] {
    if {[regexp {^(\w+)\[\d+\]$} [$term getName] -> base]} { dict incr bus_widths $base }
}
set port_strips {}
foreach term [$block getBTerms] {
    set strip ""
    if {[regexp {^((host|phy)_\w+)\[(\d+)\]$} [$term getName] -> base kind bit]} {
        set strip [expr {$kind eq "phy" ? "north" : "south"}]_[expr {$bit / ([dict get $bus_widths $base] / 8)}]
    }
    dict set port_strips [$term getName] $strip
}
# Pull the buffers and inverters behind each fenced register into its fence. Mark the nets of the reset
# copies, and nets of over 16 pins that a register drives straight or through them, as shared by all strips.
set wide {}
set shared {}
foreach inst [$block getInsts] {
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
    set reset [string match *u_reset* [$inst getName]]
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { lappend shared [list [$pin getNet] $reset [$inst getGroup]] }
    }
}
set followed 0
while {[llength $shared]} {
    set shared [lassign $shared entry]
    lassign $entry net reset group
    if {$reset || [llength [$net getITerms]] > 16} { dict set wide $net 1 }
    foreach pin [$net getITerms] {
        set inst [$pin getInst]
        if {![$pin isInputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
        if {$group ne "NULL" && [$inst getGroup] eq "NULL"} {
            $group addInst $inst
            incr followed
        }
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend shared [list [$out getNet] $reset $group] }
        }
    }
}
puts "floorplan: $followed buffers and inverters fenced with the registers that drive them"

# Fence each cloud of logic whose registers and pins all lie in one fence, so that the counters' logic stays
# with its registers. Shared nets and nets of over 64 pins join no cloud.
set logic {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst getGroup] ne "NULL" || [$master isBlock] || [regexp {^(TAPCELL|DFF|SDF|DHL|DLL|ICG)} [$master getName]]} continue
    dict set logic $inst {}
}
set seen {}
set joined 0
foreach start [dict keys $logic] {
    if {[dict exists $seen $start]} continue
    dict set seen $start 1
    set queue [list $start]
    set cloud {}
    set strips {}
    while {[llength $queue]} {
        set queue [lassign $queue inst]
        lappend cloud $inst
        foreach pin [$inst getITerms] {
            set net [$pin getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $wide $net]
                || [llength [$net getITerms]] > 64} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} continue
                if {![dict exists $logic $neighbour]} {
                    lappend strips [strip_of $tiles $other]
                } elseif {![dict exists $seen $neighbour]} {
                    dict set seen $neighbour 1
                    lappend queue $neighbour
                }
            }
            foreach term [$net getBTerms] { lappend strips [dict get $port_strips [$term getName]] }
        }
    }
    set strips [lsort -unique $strips]
    if {[llength $strips] == 1 && [lindex $strips 0] ne ""} {
        foreach inst $cloud { [$block findGroup [lindex $strips 0]] addInst $inst }
        incr joined [llength $cloud]
    }
}
puts "floorplan: $joined more cells fenced with the registers and pins they serve"

# Put each host and PHY port straight across the strip from its tile pin, on the same layer
set placed 0
foreach term [$block getBTerms] {
    set port [$term getName]
    if {![regexp {^((host|phy)_\w+)\[(\d+)\]$} $port -> base kind bit]} continue
    set width [expr {[dict get $bus_widths $base] / 8}]
    set tile [lindex $tiles [expr {$bit / $width}]]
    set pin_name [expr {$width == 1 ? $base : "$base\[[expr {$bit % $width}]\]"}]
    set pin [$tile findITerm $pin_name]
    if {$pin eq "NULL"} { error "floorplan: [$tile getName] has no pin $pin_name for port $port" }
    set box [$pin getBBox]
    set layer [[lindex [[lindex [[$pin getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {$kind eq "phy" ? [$die yMax] / double($dbu) : [$die yMin] / double($dbu)}]
    place_pin -pin_name $port -layer [$layer getName] -location [list $x $y] -force_to_die_boundary
    incr placed
}
puts "floorplan: $placed host and PHY ports placed across from their tile pins"

# Bring the clock in at the middle of the north edge, and reset and test controls at the middle of the south edge
set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
place_pin -pin_name mclk -layer M5 -location [list $middle [expr {[$die yMax] / double($dbu)}]] -force_to_die_boundary
foreach port {rst_n scan_clk scan_mode scan_en} offset {-1.5 -0.5 0.5 1.5} {
    place_pin -pin_name $port -layer M5 -location [list [expr {$middle + $offset}] [expr {[$die yMin] / double($dbu)}]] \
        -force_to_die_boundary
}

# Put the scan inputs on the west edge beside tile 0 and the scan outputs on the east edge beside tile 7
foreach {port tile side} {scan_in 0 xMin scan_out 7 xMax} {
    for {set chain 0} {$chain < 16} {incr chain} {
        set box [[[lindex $tiles $tile] findITerm "$port\[$chain\]"] getBBox]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        place_pin -pin_name "$port\[$chain\]" -layer M4 -location [list [expr {[$die $side] / double($dbu)}] $y] \
            -force_to_die_boundary
    }
}
