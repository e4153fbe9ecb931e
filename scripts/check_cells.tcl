#------------------------------------------------------------------
# check_cells.tcl  Hold buffer, SLVT and utilization shares
#------------------------------------------------------------------
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set database      [setting CELLS_DB ""]
set max_hold      [setting CELLS_MAX_HOLD 10]
set max_slvt      [setting CELLS_MAX_SLVT 35]
set macro_count   [setting CELLS_MACROS 16]

if {$database eq "" || ![file exists $database]} {
    puts "FAIL check_cells: no database '$database'"
    exit 1
}
read_db $database
set block [ord::get_db_block]

#------------------------------------------------------------------
# Cell census
#------------------------------------------------------------------
# Logic cells exclude taps, fill and decap, which carry no function; the
# hold and SLVT shares are taken over logic cells alone.
proc area {master} {
    expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

set logic_area    0.0
set logic_cells   0
set physical_area 0.0
set macro_area    0.0
set macros        0
set hold_area     0.0
set hold_cells    0
set slvt_cells    0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [area $master]}]
        incr macros
        continue
    }
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [$master isEndCap]
        || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        set physical_area [expr {$physical_area + [area $master]}]
        continue
    }
    if {![$master isCore]} {
        continue
    }
    set logic_area [expr {$logic_area + [area $master]}]
    incr logic_cells

    # The resizer names its hold buffers hold<n>; HB cells are delay cells
    # that only hold repair may use.
    if {[string match hold* [$inst getName]] || [string match HB* $name]} {
        set hold_area [expr {$hold_area + [area $master]}]
        incr hold_cells
    }
    if {[string match *_SL $name]} {
        incr slvt_cells
    }
}

#------------------------------------------------------------------
# Shares
#------------------------------------------------------------------
set core      [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
if {$logic_cells == 0 || $core_area <= 0} {
    puts "FAIL check_cells: no standard cells or no core area in $database"
    exit 1
}
set hold_share  [expr {100.0 * $hold_area / $logic_area}]
set slvt_share  [expr {100.0 * $slvt_cells / $logic_cells}]
set utilization [expr {100.0 * ($logic_area + $physical_area + $macro_area) / $core_area}]
set logic_only  [expr {100.0 * ($logic_area + $macro_area) / $core_area}]

#------------------------------------------------------------------
# Verdict
#------------------------------------------------------------------
set failures 0
proc result {name ok detail} {
    global failures
    puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
    if {!$ok} {
        incr failures
    }
}

result hold_cells [expr {$hold_share < $max_hold}] \
    [format "%d cells, %.1f of %.1f um2 logic cell area (%.2f%%), under %s%%" \
        $hold_cells $hold_area $logic_area $hold_share $max_hold]
result slvt_cells [expr {$slvt_share <= $max_slvt}] \
    [format "%d of %d logic cells (%.2f%%), at most %s%%" $slvt_cells $logic_cells $slvt_share $max_slvt]
result macros [expr {$macros == $macro_count}] "$macros macros, $macro_count expected"
puts [format "utilization: %.2f%% with taps (cells %.0f, taps and fill %.0f, macros %.0f of core %.0f um2), %.2f%% without taps" \
    $utilization $logic_area $physical_area $macro_area $core_area $logic_only]
puts "check_cells: $failures failures in $database"
exit [expr {$failures ? 1 : 0}]
