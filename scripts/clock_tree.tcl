# ============================================================================
# clock_tree.tcl -- clock insertion delay and skew of one level
# ============================================================================

# Arrivals are the rising arrivals at flip-flop clock pins. Lockup latches
# and clock gates are left out.

proc stop {message} {
    puts "FAIL clock_tree: $message"
    exit 1
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc require {path what} {
    if {$path eq "" || ![file readable $path]} {
        stop "$what not found: '$path'"
    }
}

proc figure {name value} {
    puts [format "FIGURE %-56s %s" $name $value]
}

proc ns {value} {
    return [format %.3f $value]
}

# count, min, max and mean of a list of arrivals
proc summary {values} {
    if {![llength $values]} {
        return {0 0 0 0}
    }
    set total 0.0
    foreach value $values {
        set total [expr {$total + $value}]
    }
    return [list [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
                 [expr {$total / [llength $values]}]]
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set level [setting CLOCK_LEVEL ""]
if {$level ni {rae_corr rae_top}} {
    stop "CLOCK_LEVEL must be rae_corr or rae_top, not '$level'"
}
set corner [setting CLOCK_CORNER ss_100C_1v60]
array set corner_roles {
    ss_100C_1v60 slow
    tt_025C_1v80 typical
    ff_n40C_1v95 fast
}
if {![info exists corner_roles($corner)]} {
    stop "unknown corner $corner"
}
set role $corner_roles($corner)

set db_path    [setting CLOCK_DB ""]
set parasitics [setting CLOCK_PARASITICS ""]
set sdc        [setting CLOCK_SDC constraints/$level.sdc]
set pdk        [setting PDK_ROOT ""]
set cell_lib   $pdk/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib

require $db_path "$level routed database"
if {$parasitics eq "placement"} {
    set estimated 1
} else {
    set estimated 0
    set spef $parasitics/$corner.spef
    require $spef "$level parasitics"
}
require $cell_lib "standard cell Liberty"
require $sdc "constraints"

# The top takes each partition's own insertion from the partition's run.
set instances {u_corr0 u_corr1 u_corr2 u_corr3}
set budget_ns 0.8
if {$level eq "rae_top"} {
    set instances       [setting CLOCK_INSTANCES $instances]
    set partition_db    [setting CLOCK_PARTITION_DB ""]
    set partition_table [setting CLOCK_PARTITION_TABLE ""]
    set partition_lib   [setting CLOCK_PARTITION_VIEWS build/rae_corr/views]/rae_corr_$role.lib
    require $partition_db "partition database"
    require $partition_table "partition clock table"
    require $partition_lib "partition timing view"
    if {[file mtime $partition_table] < [file mtime $partition_db]} {
        stop "$partition_table is older than $partition_db"
    }
    set handle [open $partition_table]
    foreach line [split [read $handle] "\n"] {
        if {[llength $line] > 1} {
            set partition([lindex $line 0]) [lrange $line 1 end]
        }
    }
    close $handle
    foreach key {database corner parasitics registers port_registers} {
        if {![info exists partition($key)]} {
            stop "$partition_table has no $key line"
        }
    }
    if {$partition(database) ne $partition_db || $partition(corner) ne $corner} {
        stop "$partition_table is of $partition(database) at $partition(corner), not $partition_db at $corner"
    }
    if {$partition(parasitics) eq "placement" && !$estimated} {
        stop "$partition_table rests on placement parasitics, so it can't be added to extracted ones"
    }
    set macro_libs [setting CLOCK_MACRO_LIBS [list \
        $pdk/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib \
        $pdk/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
        $partition_lib]]
} else {
    set table_path [setting CLOCK_TABLE ""]
    if {$table_path eq ""} {
        stop "CLOCK_TABLE must name the file for the partition's figures"
    }
    file delete $table_path
    set macro_libs {}
}

puts "clock tree of $level at $corner ($role), database $db_path, parasitics [expr {$estimated ? "estimated from placement" : $spef}]"

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set_thread_count [setting CLOCK_THREADS 4]
read_liberty $cell_lib
foreach lib $macro_libs {
    require $lib "macro Liberty"
    read_liberty $lib
}
read_db $db_path
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
    stop "$db_path does not hold $level"
}

if {$estimated} {
    set rc_settings [setting FLOW_HOME ""]/platforms/sky130hd/setRC.tcl
    require $rc_settings "kit RC settings"
    source $rc_settings
    estimate_parasitics -placement
} else {
    read_spef $spef
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set ::env(SIGNOFF_MODE)   func
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE)   $role
set ::clock_tree_built 1
if {[catch {source $sdc} message]} {
    stop "reading $sdc failed: $message"
}
set_propagated_clock [all_clocks]

# The 5% derates are taken off again, so that arrivals are nominal, as the
# sign-off clocks check reports them and as the port budgets count them.
unset_timing_derate

set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
if {$level eq "rae_top" && $clocks ne {clk fe_clk}} {
    stop "$sdc defines the clocks $clocks, expected clk and fe_clk"
}
if {$level eq "rae_corr" && $clocks ne {clk}} {
    stop "$sdc defines the clocks $clocks, expected clk"
}

# ----------------------------------------------------------------------------
# Parasitics on the clock nets
# ----------------------------------------------------------------------------

# A driver that carries a clock and has loads must have parasitics. Tie
# cells and the tree's dummy loads have none, and drive nothing.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
    stop "no parasitic annotation report"
}
set bare 0
foreach line [split $annotation "\n"] {
    if {![regexp {^ (\S+)$} $line -> name]} {
        continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || ![llength [get_property $pin clocks]]} {
        continue
    }
    if {[$pin is_top_level_port]} {
        set loads 1
    } elseif {[$pin net] eq "NULL"} {
        set loads 0
    } else {
        set loads [llength [get_pins -quiet -of_objects [$pin net] -filter "direction == input"]]
    }
    if {$loads > 0} {
        incr bare
        if {$bare <= 5} {
            puts "no parasitics on the clock net driven by $name"
        }
    }
}
figure clock_${level}_${corner}_bare_clock_nets $bare
if {$bare > 0} {
    stop "$bare clock nets of $level have no parasitics at $corner"
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# Sinks by kind: the level's own flip-flops, partition clock pins and SRAM
# clock pins, each with its late rising arrival.
foreach clock $clocks {
    set flops($clock) {}
    set partition_pins($clock) {}
    set sram_pins($clock) {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set cell [get_property [$pin instance] ref_name]
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            stop "[get_full_name $pin] has no arrival of $clock"
        }
        if {[string match sky130_fd_sc_hd__* $cell]} {
            if {[get_property $pin name] ne "CLK"} {
                stop "[get_full_name $pin] is not a rising-edge clock pin, and its arrival is not read"
            }
            dict set flops($clock) [get_full_name [$pin instance]] $arrival
        } elseif {$cell eq "rae_corr"} {
            dict set partition_pins($clock) [get_full_name [$pin instance]] $arrival
        } else {
            dict set sram_pins($clock) [get_full_name $pin] $arrival
        }
    }
    if {![dict size $flops($clock)]} {
        stop "$clock reaches no flip-flop of $level"
    }
}

# report_clock_skew counts clock gates and macro pins as well. Its -clocks
# option fails in this OpenROAD, so every clock is reported at once.
sta::redirect_string_begin
report_clock_skew -setup -digits 3
set report [sta::redirect_string_end]
set clock ""
foreach line [split $report "\n"] {
    if {[regexp {^Clock (\S+)$} $line -> clock]} {
        continue
    }
    if {$clock ne "" && [regexp {^\s*(-?[\d.]+)\s+setup skew} $line -> skew]} {
        set tool_skew($clock) $skew
    }
}
foreach clock $clocks {
    if {![info exists tool_skew($clock)]} {
        stop "no setup skew for $clock in the report of report_clock_skew"
    }
}

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------

# Registers that the given sources reach, or that reach the given sinks.
proc registers_between {sources sinks} {
    set found {}
    foreach pin [get_fanout -from $sources -endpoints_only -flat] {
        if {![$pin is_top_level_port]} {
            dict set found [get_full_name [$pin instance]] 1
        }
    }
    foreach pin [get_fanin -to $sinks -startpoints_only -flat] {
        if {![$pin is_top_level_port]} {
            dict set found [get_full_name [$pin instance]] 1
        }
    }
    return [dict keys $found]
}

# The clock and the scan controls have no budget. The reset has one, so
# the registers that it resets count as port registers, as in sign-off.
set unbudgeted {clk scan_en scan_mode}

if {$level eq "rae_corr"} {
    set arrivals [dict values $flops(clk)]
    lassign [summary $arrivals] count low high mean
    set port_arrivals {}
    set inputs {}
    foreach port [all_inputs] {
        if {[get_name $port] ni $unbudgeted} {
            lappend inputs $port
        }
    }
    foreach instance [registers_between $inputs [all_outputs]] {
        if {[dict exists $flops(clk) $instance]} {
            lappend port_arrivals [dict get $flops(clk) $instance]
        }
    }
    lassign [summary $port_arrivals] port_count port_low port_high port_mean
    if {$port_count == 0} {
        stop "no port register of rae_corr found"
    }
    set port_skew [expr {max($port_high - $mean, $mean - $port_low)}]
    set label clock_rae_corr_clk_$corner
    figure ${label}_registers               $count
    figure ${label}_insertion_min_ns        [ns $low]
    figure ${label}_insertion_max_ns        [ns $high]
    figure ${label}_insertion_mean_ns       [ns $mean]
    figure ${label}_skew_ns                 [ns [expr {$high - $low}]]
    figure ${label}_report_clock_skew_ns    $tool_skew(clk)
    figure ${label}_port_registers          $port_count
    figure ${label}_port_insertion_min_ns   [ns $port_low]
    figure ${label}_port_insertion_max_ns   [ns $port_high]
    figure ${label}_port_insertion_mean_ns  [ns $port_mean]
    figure ${label}_port_skew_ns            [ns $port_skew]

    # The clock port has no arrival of its own, so each arrival is the
    # insertion delay from the partition's clock pin.
    set handle [open $table_path w]
    puts $handle "database       $db_path"
    puts $handle "corner         $corner"
    puts $handle "parasitics     [expr {$estimated ? "placement" : $spef}]"
    puts $handle "registers      $count $low $high $mean"
    puts $handle "port_registers $port_count $port_low $port_high $port_mean"
    close $handle

    if {$estimated} {
        stop "rae_corr at $corner rests on placement parasitics, so its figures are a trial and are not judged"
    }
    puts [format "PASS clock_tree: rae_corr at %s, %d registers from %.3f to %.3f ns (mean %.3f), no limit at this level alone" \
        $corner $count $low $high $mean]
    exit 0
}

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

lassign $partition(registers)      inner_count inner_low inner_high inner_mean
lassign $partition(port_registers) inner_port_count inner_port_low inner_port_high inner_port_mean
puts [format "rae_corr insertion at %s: %d registers from %.3f to %.3f ns (mean %.3f), %d port registers (mean %.3f)" \
    $corner $inner_count $inner_low $inner_high $inner_mean $inner_port_count $inner_port_mean]

set failures {}
foreach clock $clocks {
    set label clock_rae_top_${clock}_$corner
    set own [dict values $flops($clock)]
    lassign [summary $own] count low high mean
    figure ${label}_top_registers            $count
    figure ${label}_top_insertion_min_ns     [ns $low]
    figure ${label}_top_insertion_max_ns     [ns $high]
    figure ${label}_top_insertion_mean_ns    [ns $mean]
    figure ${label}_top_skew_ns              [ns [expr {$high - $low}]]
    figure ${label}_report_clock_skew_ns     $tool_skew($clock)

    # every copy's registers, from its clock pin onwards
    set flat_count $count
    set flat_low   $low
    set flat_high  $high
    set flat_total [expr {$mean * $count}]
    foreach instance [lsort [dict keys $partition_pins($clock)]] {
        set pin_arrival [dict get $partition_pins($clock) $instance]
        set copy_low  [expr {$pin_arrival + $inner_low}]
        set copy_high [expr {$pin_arrival + $inner_high}]
        set copy_mean [expr {$pin_arrival + $inner_mean}]
        figure ${label}_${instance}_pin_ns            [ns $pin_arrival]
        figure ${label}_${instance}_insertion_min_ns  [ns $copy_low]
        figure ${label}_${instance}_insertion_max_ns  [ns $copy_high]
        figure ${label}_${instance}_insertion_mean_ns [ns $copy_mean]
        incr flat_count $inner_count
        set flat_low   [expr {min($flat_low, $copy_low)}]
        set flat_high  [expr {max($flat_high, $copy_high)}]
        set flat_total [expr {$flat_total + $copy_mean * $inner_count}]
    }
    figure ${label}_all_registers          $flat_count
    figure ${label}_all_insertion_min_ns   [ns $flat_low]
    figure ${label}_all_insertion_max_ns   [ns $flat_high]
    figure ${label}_all_insertion_mean_ns  [ns [expr {$flat_total / $flat_count}]]
    figure ${label}_all_skew_ns            [ns [expr {$flat_high - $flat_low}]]

    if {[dict size $sram_pins($clock)]} {
        lassign [summary [dict values $sram_pins($clock)]] sram_count sram_low sram_high
        figure ${label}_sram_pins              $sram_count
        figure ${label}_sram_arrival_min_ns    [ns $sram_low]
        figure ${label}_sram_arrival_max_ns    [ns $sram_high]
    }
}

# ----------------------------------------------------------------------------
# Partition boundary
# ----------------------------------------------------------------------------

# The partition's 6.6 ns outside delay holds 0.8 ns of skew between the
# top's registers and the partition's port registers, at every corner.
set label clock_rae_top_clk_$corner
foreach instance $instances {
    set cell [get_cells -quiet $instance]
    if {$cell eq "" || [get_property $cell ref_name] ne "rae_corr"} {
        stop "$instance is not a rae_corr instance of rae_top"
    }
    if {![dict exists $partition_pins(clk) $instance]} {
        stop "clk does not reach $instance/clk"
    }
    set inputs {}
    set outputs {}
    foreach pin [get_pins -of_objects $cell] {
        set name [get_property $pin name]
        if {[get_property $pin direction] eq "output"} {
            lappend outputs $pin
        } elseif {$name ni $unbudgeted} {
            lappend inputs $pin
        }
    }
    set facing {}
    foreach register [registers_between $outputs $inputs] {
        if {[dict exists $flops(clk) $register]} {
            lappend facing [dict get $flops(clk) $register]
        }
    }
    lassign [summary $facing] facing_count facing_low facing_high facing_mean
    if {$facing_count == 0} {
        stop "no top register faces the ports of $instance"
    }
    set inner [expr {[dict get $partition_pins(clk) $instance] + $inner_port_mean}]
    set offset [expr {$facing_mean - $inner}]
    figure ${label}_${instance}_facing_registers    $facing_count
    figure ${label}_${instance}_facing_mean_ns      [ns $facing_mean]
    figure ${label}_${instance}_port_mean_ns        [ns $inner]
    figure ${label}_${instance}_boundary_offset_ns  [ns $offset]
    if {abs($offset) > $budget_ns} {
        set message [format "the top registers facing %s arrive %.3f ns %s its port registers at %s, over the %.1f ns budget" \
            $instance [expr {abs($offset)}] [expr {$offset < 0 ? "before" : "after"}] $corner $budget_ns]
        puts "FAIL clock_tree: $message"
        lappend failures $message
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$estimated} {
    stop "rae_top at $corner rests on placement parasitics, so its figures are a trial and are not judged"
}
if {[llength $failures]} {
    exit 1
}
puts [format "PASS clock_tree: rae_top at %s, every partition's port registers within %.1f ns of the top registers facing them" \
    $corner $budget_ns]
