# Flat timing of one mode and corner

namespace eval ::flat {
    variable misses {}
    variable derates {}
    variable root [file dirname [file dirname [file normalize [info script]]]]
}

proc ::flat::setting {name default} {
    if {[info exists ::env($name)]} { return $::env($name) }
    return $default
}

proc ::flat::miss {text} {
    variable misses
    lappend misses $text
    puts "MISS: $text"
}

proc ::flat::need_file {file what} {
    if {![file isfile $file] || ![file readable $file]} {
        error "no $what $file"
    }
}

# Run a command and count every warning that it reports as a miss
proc ::flat::quiet {what args} {
    sta::redirect_string_begin
    set status [catch {uplevel 1 $args} result options]
    set text [sta::redirect_string_end]
    set warnings [regexp -all -inline -line {^(?:Warning|Error).*$} $text]
    if {[llength $warnings]} {
        miss "$what gave [llength $warnings] warnings, the first: [lindex $warnings 0]"
        foreach line [lrange $warnings 1 4] { puts "  $line" }
    }
    return -options $options $result
}

proc ::flat::ns {seconds} {
    return [sta::time_sta_ui $seconds]
}

proc ::flat::read_text {file} {
    set in [open $file]
    set text [read $in]
    close $in
    return $text
}

# Name map of a SPEF, token to name
proc ::flat::spef_names {text} {
    set header [string range $text 0 [string first "\n*D_NET" $text]]
    set names [dict create]
    foreach {- id name} [regexp -all -inline -line {^\*(\d+)\s+(\S+)$} $header] { dict set names *$id $name }
    return $names
}

# Hierarchy divider of a SPEF
proc ::flat::spef_divider {text} {
    if {![regexp -line {^\*DIVIDER\s+(\S)\s*$} $text -> divider]} { error "no *DIVIDER in the SPEF header" }
    return $divider
}

# Write a SPEF name for a file whose divider is a slash
# OpenSTA keeps a backslash only in front of the file's own divider, so a slash
# inside an instance name (u_spectrum_mem/load_slew4375) below a partition path
# can be told from the hierarchy only where the divider is a slash.
proc ::flat::slash_name {name divider} {
    if {$divider eq "/" || ([string first / $name] < 0 && [string first $divider $name] < 0)} { return $name }
    set result ""
    set escaped 0
    foreach char [split $name ""] {
        if {$escaped} {
            append result $char
            set escaped 0
        } elseif {$char eq "\\"} {
            append result $char
            set escaped 1
        } elseif {$char eq "/"} {
            append result "\\/"
        } elseif {$char eq $divider} {
            append result /
        } else {
            append result $char
        }
    }
    return $result
}

# Nets of a SPEF by name without escapes, each with its token and offset
proc ::flat::spef_index {text names} {
    set index [dict create]
    foreach {whole token} [regexp -all -inline -indices -line {^\*D_NET\s+(\S+)} $text] {
        set token [string range $text {*}$token]
        set name [expr {[dict exists $names $token] ? [dict get $names $token] : $token}]
        dict set index [string map {\\ {}} $name] [list $token [lindex $whole 0]]
    }
    return $index
}

# Lines of one net in a SPEF, by section, each split on blanks only so that
# escaped names keep their backslashes
proc ::flat::spef_net {text index name} {
    if {![dict exists $index $name]} { error "no *D_NET for $name in the SPEF" }
    lassign [dict get $index $name] token start
    set end [string first "\n*END" $text $start]
    set net [dict create CONN {} CAP {} RES {}]
    set section head
    foreach line [split [string range $text $start $end] \n] {
        set line [string trim $line]
        if {$line eq ""} continue
        if {$line in {*CONN *CAP *RES}} { set section [string range $line 1 end]; continue }
        if {$section eq "head" && [dict exists $net head]} { error "unparsed SPEF line '$line' in *D_NET $token" }
        dict lappend net $section [split [regsub -all {\s+} $line " "] " "]
    }
    dict set net head [lindex [dict get $net head] 0]
    dict set net token $token
    return $net
}

# Write the crossing nets with the partition side joined to the top's at the pin,
# and return their total capacitance in pF
proc ::flat::join_crossing {top_spef block_spef crossing file} {
    set expected [dict create]
    set block_text [read_text $block_spef]
    set top_text [read_text $top_spef]

    # Scale the partition's values to the top's units
    set scale [dict create]
    set top_scale [dict create]
    foreach unit {C_UNIT R_UNIT} {
        set values {}
        foreach text [list $block_text $top_text] {
            if {![regexp -line "^\\*$unit\\s+(\\S+)\\s+(PF|FF|OHM|KOHM)\\s*$" $text -> value name]} {
                error "no *$unit in the SPEF header"
            }
            lappend values [expr {$value * [dict get {PF 1e-12 FF 1e-15 OHM 1.0 KOHM 1e3} $name]}]
        }
        dict set scale $unit [expr {[lindex $values 0] / [lindex $values 1]}]
        dict set top_scale $unit [lindex $values 1]
    }
    set block_names [spef_names $block_text]
    set top_names [spef_names $top_text]
    set block_index [spef_index $block_text $block_names]
    set top_index [spef_index $top_text $top_names]
    set block_divider [spef_divider $block_text]
    set top_divider [spef_divider $top_text]

    # Copy the top's header with a slash as the divider
    set out [open $file w]
    foreach line [split [string range $top_text 0 [string first "\n*D_NET" $top_text]] \n] {
        if {[string match "\\*DIVIDER *" $line]} {
            set line "*DIVIDER /"
        } elseif {[regexp {^(\*\d+\s+)(\S+)$} $line -> id name]} {
            set line $id[slash_name $name $top_divider]
        }
        puts $out $line
    }
    dict for {name pins} $crossing {
        set net [spef_net $top_text $top_index $name]
        set net [slash_nodes $net $top_divider]
        set token [dict get $net token]
        set total [lindex [dict get $net head] 2]
        set copies 0
        foreach item $pins {
            lassign $item block port
            set inner [spef_net $block_text $block_index $port]
            set port_token [dict get $inner token]
            set total [expr {$total + [lindex [dict get $inner head] 2] * [dict get $scale C_UNIT]}]

            # Find the top's node for this pin
            set pin_node ""
            foreach line [dict get $net CONN] {
                set node [lindex $line 1]
                if {![regexp {^(.+):([^:]+)$} $node -> instance pin]} continue
                if {[dict exists $top_names $instance]} { set instance [dict get $top_names $instance] }
                if {[string map {\\ {}} $instance] eq $block && [string map {\\ {}} $pin] eq $port} { set pin_node $node }
            }
            if {$pin_node eq ""} { error "*D_NET $token has no connection to $block:$port" }

            # Rename the partition's nodes into the top
            set rename [list $block $port_token $pin_node $block_names $block_divider $token [expr {1000000 * [incr copies]}]]
            set own [list $pin_node]
            foreach line [dict get $inner CONN] {
                if {[lindex $line 0] ne "*I"} continue
                set node [inner_node {*}$rename [lindex $line 1]]
                lappend own $node
                dict lappend net CONN [lreplace $line 1 1 $node]
            }

            # Ground each coupling capacitor on this net's node
            # The timer grounds coupling in full anyway, but drops a coupling
            # capacitor between a pin node and another net's node.
            foreach line [dict get $inner CAP] {
                set nodes [lmap node [lrange $line 1 end-1] { inner_node {*}$rename $node }]
                if {[llength $nodes] == 2} {
                    foreach node $nodes {
                        if {$node in $own || [string first "$token:" $node] == 0} { set nodes [list $node]; break }
                    }
                }
                dict lappend net CAP [list 0 {*}$nodes [expr {[lindex $line end] * [dict get $scale C_UNIT]}]]
            }
            foreach line [dict get $inner RES] {
                set nodes [lmap node [lrange $line 1 end-1] { inner_node {*}$rename $node }]
                dict lappend net RES [list 0 {*}$nodes [expr {[lindex $line end] * [dict get $scale R_UNIT]}]]
            }
        }

        # Write the joined net
        dict set expected $name [expr {$total * [dict get $top_scale C_UNIT] * 1e12}]
        puts $out "\n*D_NET $token $total"
        foreach section {CONN CAP RES} {
            puts $out "*$section"
            set number 0
            foreach line [dict get $net $section] {
                if {$section ne "CONN"} { set line [lreplace $line 0 0 [incr number]] }
                puts $out [join $line " "]
            }
        }
        puts $out "*END"
    }
    close $out
    return $expected
}

# Name a partition node under the top. The port becomes the top's pin node. The
# net's own nodes are renumbered on the top's net, above the top's own numbers,
# because the timer counts only part of a net's load where its nodes are named
# after the partition's net.
proc ::flat::inner_node {block port_token pin_node names divider top_token offset node} {
    set port_name [expr {[dict exists $names $port_token] ? [dict get $names $port_token] : $port_token}]
    if {$node eq $port_token || $node eq $port_name} { return $pin_node }
    if {[regexp {^(.+):([^:]+)$} $node -> owner index]} {
        if {$owner eq $port_token || $owner eq $port_name} { return "$top_token:[expr {$offset + $index}]" }
        if {[dict exists $names $owner]} { set owner [dict get $names $owner] }
        return "$block/[slash_name $owner $divider]:$index"
    }
    if {[dict exists $names $node]} { set node [dict get $names $node] }
    return "$block:[slash_name $node $divider]"
}

# Write the nodes of a top net for a file whose divider is a slash
proc ::flat::slash_nodes {net divider} {
    if {$divider eq "/"} { return $net }
    dict set net token [slash_name [dict get $net token] $divider]
    foreach section {CONN CAP RES} {
        set lines {}
        foreach line [dict get $net $section] {
            set last [expr {$section eq "CONN" ? 1 : [llength $line] - 2}]
            for {set field 1} {$field <= $last} {incr field} {
                lset line $field [slash_name [lindex $line $field] $divider]
            }
            lappend lines $line
        }
        dict set net $section $lines
    }
    return $net
}

proc ::flat::run {} {
    variable misses
    variable derates
    variable root
    cd $root

    # Session settings
    set mode [setting FLAT_MODE func]
    set corner [setting FLAT_CORNER slow]
    set design [setting FLAT_DESIGN fbg_top]
    set netlists [setting FLAT_NETLISTS "build/fbg_top/final.v build/fbg_fiber/final.v"]
    set spef [setting FLAT_SPEF build/fbg_top/final.spef]
    set block_spef [setting FLAT_BLOCK_SPEF build/fbg_fiber/final.spef]
    set block_paths [setting FLAT_BLOCK_PATHS "u_fiber0 u_fiber1 u_fiber2 u_fiber3"]
    set sdc [setting FLAT_SDC constraints/${design}_${mode}.sdc]
    set out [setting FLAT_OUT build/flat-timing/${design}_${mode}_${corner}]
    set library [setting FLAT_LIBRARY $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib]
    set srams [setting FLAT_SRAMS "RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist"]
    puts "flat timing of $design, mode $mode, corner $corner"
    file mkdir $out
    file delete -force $out/result.txt

    # Pick the corner's views
    switch -- $corner {
        slow { set cells sg13g2_stdcell_slow_1p08V_125C; set macro_corner slow_1p08V_125C }
        fast { set cells sg13g2_stdcell_fast_1p32V_m40C; set macro_corner fast_1p32V_m55C }
        default { error "unknown corner $corner, expected slow or fast" }
    }

    # Read the standard cells
    need_file $library/$cells.lib "standard cell Liberty"
    puts "reading $library/$cells.lib"
    read_liberty $library/$cells.lib

    # Read the SRAMs from corrected copies
    # The kit's SRAM views give A_DOUT a max_capacitance of 6.4e-14 in a library whose unit is
    # 1 pF. The copies carry the intended 0.064 pF, as the flow reads them.
    file mkdir $out/lib
    foreach sram $srams {
        set kit_view $library/${sram}_$macro_corner.lib
        need_file $kit_view "SRAM Liberty"
        set in [open $kit_view]
        set text [read $in]
        close $in
        set fixed [regsub -all {max_capacitance\s*:\s*"6.4e-14"} $text {max_capacitance : 0.064} text]
        set copy $out/lib/[file tail $kit_view]
        set file [open $copy w]
        puts -nonewline $file $text
        close $file
        puts "reading $copy, $fixed max_capacitance values corrected"
        read_liberty $copy
    }

    # Read and link the netlists
    foreach netlist $netlists {
        need_file $netlist netlist
        puts "reading $netlist"
        quiet "reading $netlist" read_verilog $netlist
    }
    puts "linking $design"
    quiet "linking $design" link_design $design
    if {[llength [get_cells -quiet *]] == 0} { error "$design has no instances after linking" }

    # Read the parasitics, the partition's once for each placed copy
    need_file $spef "SPEF of $design"
    puts "reading $spef"
    quiet "reading $spef" read_spef $spef
    if {[llength $block_paths]} { need_file $block_spef "partition SPEF" }

    # Note the wire load of every net that joins cells inside a partition to cells outside
    set scene [sta::cmd_scene]
    set crossing {}
    foreach block $block_paths {
        set instance [get_cells -quiet $block]
        if {[llength $instance] != 1} { error "no instance $block in $design" }
        set pins [$instance pin_iterator]
        while {[$pins has_next]} {
            set pin [$pins next]
            if {[sta::pin_direction $pin] ni {input output} || [$pin net] eq "NULL"} continue
            set net [[$pin net] highest_connected_net]
            set inside 0
            set outside 0
            set drivers {}
            set connected [$pin connected_pin_iterator]
            while {[$connected has_next]} {
                set other [$connected next]
                if {![$other is_leaf] && ![$other is_top_level_port]} continue
                if {[string match $block/* [get_full_name $other]]} { incr inside } else { incr outside }
                if {[$other is_driver]} { lappend drivers [get_full_name $other] }
            }
            $connected finish
            if {!$inside || !$outside} continue
            if {[sta::pin_direction $pin] eq "input"} {
                foreach driver $drivers {
                    foreach other $block_paths {
                        if {[string match $other/* $driver]} { error "[get_full_name $pin] is driven from inside $other, which the join below does not handle" }
                    }
                }
            }
            lappend crossing [list $pin $net [$net wire_capacitance $scene max]]
        }
        $pins finish
    }

    # Read the partition's parasitics once for each copy
    foreach block $block_paths {
        puts "reading $block_spef for $block"
        quiet "reading $block_spef for $block" read_spef -path $block $block_spef
    }

    # Join the partition side of every crossing net to the top's side
    # OpenSTA joins the two parts of a net from the two SPEFs only where the
    # partition drives it, and there it loses some of the partition's coupling.
    # Where the top drives the net, the partition's wire is dropped and its loads
    # are timed at the partition pin. So every crossing net is written again,
    # joined at the pin, read last, and its wire load checked against both SPEFs.
    set crossing_nets [dict create]
    set left_out 0
    foreach entry $crossing {
        lassign $entry pin net before
        if {[$net wire_capacitance $scene max] == $before} { incr left_out }
        dict lappend crossing_nets [get_full_name $net] [list [get_full_name [$pin instance]] [$pin port_name] $net]
    }
    puts "partition pins with cells on both sides: [llength $crossing], of them left without their partition side by read_spef -path: $left_out"
    if {[dict size $crossing_nets]} {
        puts "joining [dict size $crossing_nets] crossing nets in $out/crossing.spef"
        set expected [join_crossing $spef $block_spef $crossing_nets $out/crossing.spef]
        quiet "reading $out/crossing.spef" read_spef $out/crossing.spef
        set wrong {}
        set file [open $out/crossing.rpt w]
        puts $file "Crossing net, partition pins, wire capacitance timed and in the SPEFs (pF)"
        dict for {name pins} $crossing_nets {
            set timed [expr {[[lindex $pins 0 2] wire_capacitance $scene max] * 1e12}]
            set total [dict get $expected $name]
            puts $file [format "%s %s %.5f %.5f" $name [join [lmap item $pins { lindex $item 0 }] ,] $timed $total]
            if {abs($timed - $total) > 0.02 * $total} {
                lappend wrong [format "%s (%.2f fF timed, %.2f fF in the SPEFs)" $name [expr {$timed * 1e3}] [expr {$total * 1e3}]]
            }
        }
        close $file
        if {[llength $wrong]} {
            miss "[llength $wrong] crossing nets are timed with a wire load 2% or more off their SPEFs', the first: [lindex $wrong 0] (see $out/crossing.rpt)"
        } else {
            puts "joined: every crossing net is timed with the wire load of both SPEFs (see $out/crossing.rpt)"
        }
    }

    # Count the drivers without parasitics that have loads
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    set drivers ""
    set partial ""
    set loaded {}
    foreach line [split $text \n] {
        if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> drivers]} continue
        if {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> partial]} continue
        if {[string trim $line] eq "" || $line eq "Unannotated pins:"} continue
        if {![string match " *" $line]} { miss "unparsed annotation line '$line'"; continue }
        set name [string trim $line]
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            set port [get_ports -quiet $name]
            if {[llength $port] == 1} { set pin [sta::get_port_pin $port] }
        }
        if {[llength $pin] != 1} { miss "unannotated driver '$name' not found in the netlist"; continue }
        set loads 0
        set connected [$pin connected_pin_iterator]
        while {[$connected has_next]} {
            set other [$connected next]
            if {$other ne $pin && [$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} { incr loads }
        }
        $connected finish
        if {$loads} { lappend loaded "$name ($loads loads)" }
    }
    if {$drivers eq "" || $partial eq ""} { error "no driver counts in report_parasitic_annotation" }
    set file [open $out/unannotated.rpt w]
    puts $file $text
    puts $file "Loaded drivers without parasitics: [llength $loaded]"
    foreach name $loaded { puts $file " $name" }
    close $file
    puts "drivers without parasitics: $drivers, of them with loads: [llength $loaded]; partially annotated: $partial"
    if {[llength $loaded]} { miss "[llength $loaded] loaded nets have no parasitics, the first: [lindex $loaded 0]" }
    if {$partial > 0} { miss "$partial drivers have loads outside their parasitic network" }

    # Record the derates as the constraints set them
    rename ::set_timing_derate ::flat::set_timing_derate_as_read
    proc ::set_timing_derate {args} {
        set sides {}
        foreach side {early late} { if {"-$side" in $args} { lappend sides $side } }
        if {![llength $sides]} { set sides {early late} }
        set kinds {}
        foreach kind {cell_delay net_delay cell_check} { if {"-$kind" in $args} { lappend kinds $kind } }
        if {![llength $kinds]} { set kinds {cell_delay net_delay} }
        foreach side $sides {
            foreach kind $kinds { dict set ::flat::derates "$side $kind" [lindex $args end] }
        }
        uplevel 1 [list ::flat::set_timing_derate_as_read {*}$args]
    }

    # Read the constraints on the built clock tree
    set ::clock_tree_built 1
    need_file $sdc SDC
    puts "reading $sdc"
    set status [catch {quiet "reading $sdc" read_sdc $sdc} result options]
    rename ::set_timing_derate {}
    rename ::flat::set_timing_derate_as_read ::set_timing_derate
    if {$status} { return -options $options $result }
    if {![llength [all_clocks]]} { error "$sdc defines no clock" }
    set_propagated_clock [all_clocks]

    # Time on-chip variation with recovery, removal and clock gating checks
    # The timer leaves the asynchronous checks out by default, and rst_n is timed
    # as a synchronous input with recovery and removal at every register.
    set_operating_conditions -analysis_type on_chip_variation
    set ::sta_recovery_removal_checks_enabled 1
    set ::sta_gated_clock_checks_enabled 1
    foreach key {{early cell_delay} {late cell_delay} {early net_delay} {late net_delay}} {
        if {![dict exists $derates $key]} { miss "$sdc sets no $key derate" }
    }
    puts "derates: [join [lmap {key value} $derates { string cat $key " " $value }] {, }]"

    # Check the constraints
    # Spare registers have their clock pin tied low, so check_setup lists them as
    # unclocked. Such a pin is accepted when the timer sees it constant.
    check_setup -verbose > $out/check_setup.rpt
    set in [open $out/check_setup.rpt]
    set text [read $in]
    close $in
    set issues {}
    set tied 0
    set section ""
    foreach line [split $text \n] {
        if {[string trim $line] eq ""} continue
        if {[regexp {^Warning: (.*)$} $line -> section]} {
            if {![string match "*unclocked register/latch pin*" $section]} { lappend issues $section }
            continue
        }
        if {$section eq "" || ![string match "  *" $line]} {
            lappend issues "unparsed check_setup line '$line'"
            continue
        }
        if {[string match "*unclocked register/latch pin*" $section]} {
            set pin [get_pins -quiet [string trim $line]]
            if {[llength $pin] == 1 && [sta::pin_sim_logic_value $pin] in {0 1}} {
                incr tied
            } else {
                lappend issues "unclocked register pin [string trim $line]"
            }
        }
    }
    foreach issue $issues { miss "check_setup: $issue (see $out/check_setup.rpt)" }
    puts "check_setup: [llength $issues] issues, $tied unclocked register pins tied to a constant"

    # Report setup and hold
    report_checks -path_delay max -group_path_count 20 -format end -digits 3 > $out/setup.rpt
    report_checks -path_delay max -fields {slew cap fanout} -digits 3 >> $out/setup.rpt
    report_checks -path_delay min -group_path_count 20 -format end -digits 3 > $out/hold.rpt
    report_checks -path_delay min -fields {slew cap fanout} -digits 3 >> $out/hold.rpt
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -digits 3
    set setup [ns [sta::worst_slack_cmd max]]
    set hold [ns [sta::worst_slack_cmd min]]
    set tns [ns [sta::total_negative_slack_cmd max]]
    foreach {check slack} [list setup $setup hold $hold] {
        if {abs($slack) > 1e6} {
            miss "no constrained $check path"
        } elseif {$slack < 0} {
            miss [format "%s slack %.3f ns (see %s)" $check $slack $out/$check.rpt]
        }
    }

    # Write the session's results line
    set line [format "%s %s %s setup_ns=%.3f hold_ns=%.3f tns_ns=%.3f unannotated_loaded=%d unannotated_drivers=%d partial=%d check_setup_issues=%d tied_clock_pins=%d" \
        $design $mode $corner $setup $hold $tns [llength $loaded] $drivers $partial [llength $issues] $tied]
    set file [open $out/result.txt w]
    puts $file "$line [expr {[llength $misses] ? "FAIL" : "PASS"}]"
    close $file
    puts "result: $line"
}

# Give the verdict
if {[catch {::flat::run} message]} {
    puts "FAIL: $message"
    exit 1
}
if {[llength $::flat::misses]} {
    set count [llength $::flat::misses]
    puts "FAIL: flat timing not met, [expr {$count > 1 ? "$count misses" : "1 miss"}], the first: [lindex $::flat::misses 0]"
    exit 1
}
puts "PASS: flat timing met, every loaded net annotated, check_setup clean but for tied spare clock pins"
exit 0
