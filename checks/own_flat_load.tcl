# FLAT DESIGN
# The top's netlist linked with the partition's, each level's parasitics on
# its own nets, one corner per session. The partitions are found by their
# module, so the instance names may change.
source $::env(FRA_ROOT)/flow/scripts/libraries.tcl
set corner $::env(CORNER)
set mode $::env(MODE)
set platform $::env(FLOW_HOME)/platforms/asap7

proc need {path} {
    if {![file readable $path]} {
        puts "FAIL: missing input $path"
        exit 1
    }
    return $path
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
set ::env(MACRO_VIEWS) [list $corner $platform/lib/NLDM/fakeregfile_64x64.lib]
read_libraries $corner

read_verilog [need $::env(PHY_NETLIST)]
read_verilog [need $::env(TOP_NETLIST)]
link_design -hier fra_top

# The linker gives each copy a module of its own (fra_phy_NAME).
read_spef [need $::env(TOP_SPEF)]
set partitions [get_cells -hierarchical -filter "ref_name =~ fra_phy*" *]
if {[llength $partitions] != 8} {
    puts "FAIL: [llength $partitions] partitions found, not 8"
    exit 1
}
foreach partition $partitions {
    read_spef -path [get_full_name $partition] [need $::env(PHY_SPEF)]
}

# PARASITICS
# Every driver with a load must carry parasitics. Unconnected outputs, such
# as an adder's unused carry, and tie cells, which are constant, are listed
# too and pass.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
    puts "FAIL: no count of unannotated drivers in the annotation report"
    exit 1
}
set unannotated 0
foreach line [lrange [split $annotation "\n"] 1 end] {
    set name [string trim $line]
    if {[regexp {^Found} $name]} {
        break
    }
    if {$name eq ""} {
        continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        puts "FAIL: cannot find the unannotated driver $name"
        exit 1
    }
    if {[regexp {^TIE} [get_property [$pin instance] ref_name]]} {
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        incr unannotated
        if {$unannotated <= 5} {
            puts "no parasitics: $name"
        }
    }
}
puts [format "%s %s: %d partitions linked, %d drivers listed without parasitics, %d of them with loads" \
    $corner $mode [llength $partitions] $listed $unannotated]
if {$unannotated > 0} {
    puts "FAIL: $unannotated loaded drivers have no parasitics"
    exit 1
}

set ::clock_tree_built 1
suppress_message STA 1010
# The constraints of the layouts' commit, where they are not the present ones
set constraints $::env(FRA_ROOT)/constraints
if {[info exists ::env(CONSTRAINTS)] && $::env(CONSTRAINTS) ne ""} {
    set constraints $::env(CONSTRAINTS)
}
read_sdc [need $constraints/fra_top_$mode.sdc]

# PARTITION CROSSINGS
# The FIFO crossings between core_clk and each PHY clock lie inside the
# partitions, so the top's constraints never name them. The partition's
# own bounds are set again here on each PHY clock: one core_clk period,
# with hold left to the synchronizers and the FIFO's valid flags. In shift
# both sides run on scan_clk and are timed as one domain.
if {$mode eq "shift"} {
    # In test mode each partition's PHY mux passes its core_clk pin only, as
    # the top's constraints say at the partition's phy_clk pin.
    foreach lane {0 1 2 3 4 5 6 7} {
        foreach pin [get_pins u_phy$lane/u_phy_clock_mux.u_mux/A1] {
            set_sense -type clock -stop_propagation -clocks [get_clocks phy_clk$lane] $pin
        }
    }
}
if {$mode eq "func"} {
    # Each partition's PHY mux passes core_clk only in test mode, as its own
    # constraints say.
    foreach pin [get_pins u_phy*/u_phy_clock_mux.u_mux/B1] {
        set_sense -type clock -stop_propagation -clocks [get_clocks core_clk] $pin
    }
    set core_period [get_property [get_clocks core_clk] period]
    foreach clock [get_clocks phy_clk*] {
        # Core side to PHY side crossings
        set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to $clock
        # PHY side to core side crossings
        set_max_delay -ignore_clock_latency $core_period -from $clock -to [get_clocks core_clk]
        # Crossing hold is settled by the synchronizers
        set_false_path -hold -from [get_clocks core_clk] -to $clock
        # Crossing hold into core_clk, as above
        set_false_path -hold -from $clock -to [get_clocks core_clk]
    }
}
if {[info exists ::env(EDIT)] && $::env(EDIT) ne ""} {
    source $::env(EDIT)
}
