# The floorplan that a later revision keeps, into FROZEN_DIR. From the database after pin
# placement (FROZEN_PART = frozen):
#   LEVEL_frozen.def     outline, rows, pins, macros, taps and the power grid
#   LEVEL_pins.tcl       every pin's place
# From the first floorplan step, before rows are cut and taps and grid are made
# (FROZEN_PART = floorplan):
#   LEVEL_floorplan.def  outline and rows, which start the later floorplan
source $::env(SCRIPTS_DIR)/load.tcl
set out $::env(FROZEN_DIR)
file mkdir $out
set name $::env(DESIGN_NAME)

if {$::env(FROZEN_PART) eq "floorplan"} {
    load_design 2_1_floorplan.odb 2_floorplan.sdc
    set block [ord::get_db_block]
    # The floorplan script places the macros by the same rules, makes the pin channels'
    # blockages and places the clock pin. The first floorplan step's timing repair then sees
    # the macros unplaced, as in the base.
    foreach inst [$block getInsts] {
        odb::dbInst_destroy $inst
    }
    # Tracks are made again by the platform's script, like the base's.
    foreach grid [$block getTrackGrids] {
        odb::dbTrackGrid_destroy $grid
    }
    foreach blockage [$block getBlockages] {
        odb::dbBlockage_destroy $blockage
    }
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
    }
    write_def $out/${name}_floorplan.def
} else {
    load_design 3_2_place_iop.odb 2_floorplan.sdc
    set block [ord::get_db_block]

    # Each signal pin with its layer and shape; the grid makes the supply pins.
    set dbu [$block getDbUnitsPerMicron]
    set pins [open $out/${name}_pins.tcl w]
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
                set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
                set width [expr {[$box getDX] / double($dbu)}]
                set height [expr {[$box getDY] / double($dbu)}]
                puts $pins [format "place_pin -pin_name {%s} -layer %s -location {%.4f %.4f} -pin_size {%.4f %.4f}" \
                    [$bterm getName] [[$box getTechLayer] getName] $x $y $width $height]
            }
        }
    }
    close $pins

    # Standard cells other than taps go.
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
            continue
        }
        odb::dbInst_destroy $inst
    }
    write_def $out/${name}_frozen.def
}
