# Landing checks of a placed database in one mode

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $sram_dir/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram_dir/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(CHECK_DB)

set mode $::env(IJROC_MODE)
set failures {}
puts "mode $mode"

# Constraints that match nothing
utl::teeStringBegin
read_sdc $::env(CHECK_SDC)
set messages [utl::teeStringEnd]
foreach line [split $messages "\n"] {
    if {[regexp {\[WARNING STA-[0-9]+\].*(not found|does nothing)} $line]} {
        lappend failures "constraint: [string trim $line]"
    }
}

# Unconstrained endpoints and unclocked registers
# The timer also lists a synchronizer input that only set_max_delay bounds, because its
# path starts at a port with no clock. Such a pin passes when every path to it is held by
# that bound. A spare flip-flop is unclocked by design, with its clock pin tied low.
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
set report [utl::teeStringEnd]
set warning ""
set spare_clocks 0
foreach line [split $report "\n"] {
    if {[regexp {^Warning: (.*)$} $line -> warning]} {
        continue
    }
    set name [string trim $line]
    if {$name eq "" || $warning eq ""} {
        continue
    }
    if {[string match "*unclocked*" $warning] && [string match spare_c*/CLK $name]} {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == output"]
        if {[llength $driver] == 1 && [get_property [get_cells -of_objects $driver] ref_name] eq "sg13g2_tielo"} {
            incr spare_clocks
            continue
        }
    }
    if {[string match "*unconstrained endpoint*" $warning]} {
        set pin [sta::find_pin $name]
        set bounded 0
        if {$pin ne "NULL"} {
            set bounded 1
            set ends [find_timing_paths -to $pin -path_delay max -unconstrained]
            if {[llength $ends] == 0} {
                set bounded 0
            }
            foreach end $ends {
                if {![$end is_path_delay] || [$end is_unconstrained]} {
                    set bounded 0
                }
            }
        }
        if {$bounded} {
            puts "bounded by set_max_delay alone: $name"
            continue
        }
    }
    lappend failures "timing: $warning $name"
}

puts "spare flip-flops with their clock tied low: $spare_clocks"

# Macros
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach instance [$block getInsts] {
    if {[[$instance getMaster] getType] eq "BLOCK"} {
        lappend macros $instance
    }
}
foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    set status [$macro getPlacementStatus]
    set orient [$macro getOrient]
    if {$status ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name: not fixed ($status)"
    }
    if {$orient ni {R0 R180 MX MY}} {
        lappend failures "macro $name: orientation $orient"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name: outside the core"
    }
    foreach other $macros {
        if {[string compare [$other getName] $name] <= 0} {
            continue
        }
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macro $name: overlaps [$other getName]"
        }
    }
}
puts "macros [llength $macros]"

# Standard cells
if {[catch {check_placement -verbose} message]} {
    lappend failures "placement: $message"
}

# Supplies
# Every supply pin of every cell must be on a net, and each core rail must be one grid
# joined to its pads.
set unconnected 0
foreach instance [$block getInsts] {
    foreach pin [$instance getITerms] {
        if {[$pin getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
            incr unconnected
            if {$unconnected <= 10} {
                puts "unconnected supply pin [$instance getName]/[[$pin getMTerm] getName]"
            }
        }
    }
}
if {$unconnected > 0} {
    lappend failures "supply: $unconnected supply pins on no net"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "supply: $net grid ($message)"
    }
}

# Verdict
foreach failure $failures {
    puts "FAIL  $failure"
}
if {[llength $failures] > 0} {
    exit 1
}
puts "PASS  mode $mode"
