#!/usr/bin/env tclsh
# Long-life timing set-up, derived from the installed IHP SG13G2 kit

proc fail {message} {
    puts stderr "longlife_setup: $message"
    exit 1
}

proc note {message} {
    puts "longlife_setup: $message"
}

set root [file dirname [file dirname [file normalize [info script]]]]
set check 0
set out_dir ""
set tech_lef ""
set pdk_root [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : ""}]
for {set i 0} {$i < [llength $argv]} {incr i} {
    set word [lindex $argv $i]
    switch -- $word {
        --check    { set check 1 }
        --pdk-root { set pdk_root [lindex $argv [incr i]] }
        --tech-lef { set tech_lef [lindex $argv [incr i]] }
        --out      { set out_dir [lindex $argv [incr i]] }
        default    { fail "unknown argument $word" }
    }
}
if {$out_dir eq ""} {
    set out_dir [expr {$check ? "$root/build/constraints/longlife" : "$root/constraints"}]
}

# Project targets
# OCV is the sign-off minimum. Aging and the fast-corner hold margin come on top.
set ocv_percent 5.0
set aging_percent 8.0
set hold_percent 3.0
set data_transition_target 0.6
set clock_transition_target 0.35
set trunk_layers {Metal4 Metal5}
set trunk_width_factor 2

# Kit files
if {$pdk_root eq "" || ![file isdirectory $pdk_root/ihp-sg13g2]} {
    fail "no IHP SG13G2 kit under PDK_ROOT ('$pdk_root')"
}
set kit_ref $pdk_root/ihp-sg13g2/libs.ref
if {$tech_lef eq ""} {
    set tech_lef $kit_ref/sg13g2_stdcell/lef/sg13g2_tech.lef
}
set liberty_files {}
foreach corner {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C} {
    lappend liberty_files $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
}
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
    foreach role {slow typ fast} {
        set found [lsort [glob -nocomplain $kit_ref/sg13g2_sram/lib/${macro}_${role}_*.lib]]
        if {[llength $found] != 1} {
            fail "expected one $role Liberty file of $macro, found [llength $found]"
        }
        lappend liberty_files [lindex $found 0]
    }
}
foreach file [concat $liberty_files [list $tech_lef]] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}

proc read_text {file} {
    set channel [open $file r]
    set text [read $channel]
    close $channel
    return $text
}

proc kit_name {file} {
    global pdk_root
    if {[string first $pdk_root/ $file] == 0} {
        return "\$PDK_ROOT/[string range $file [string length $pdk_root/] end]"
    }
    return $file
}

# Liberty
set kit_transition {}
set kit_fanout {}
set pin_transition {}
foreach file $liberty_files {
    set text [regsub -all {/\*.*?\*/} [read_text $file] ""]
    set opened [regexp -all {\{} $text]
    set closed [regexp -all {\}} $text]
    if {$opened == 0 || $opened != $closed || ![regexp {^\s*library\s*\(\s*"?([\w.]+)"?\s*\)\s*\{} $text -> library]} {
        fail "cannot parse [kit_name $file] as Liberty"
    }
    if {![regexp {\n\s*time_unit\s*:\s*"1ns"} $text]} {
        fail "[kit_name $file]: time unit is not 1ns"
    }
    if {![regexp {\n\s*capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)} $text]} {
        fail "[kit_name $file]: capacitance unit is not 1pf"
    }
    if {[regexp {\m(ocv_derate|default_ocv_derate\w*|timing_derate)\M} $text]} {
        fail "[kit_name $file] carries its own derates, which this script does not compare"
    }
    if {![regexp {\n\s*default_max_transition\s*:\s*([0-9.eE+-]+)\s*;} $text -> value] || ![string is double -strict $value]} {
        fail "[kit_name $file]: no default_max_transition"
    }
    lappend kit_transition $value
    if {[regexp {\n\s*default_max_fanout\s*:\s*([0-9.eE+-]+)\s*;} $text -> value]} {
        if {![string is double -strict $value]} {
            fail "[kit_name $file]: default_max_fanout is not a number"
        }
        lappend kit_fanout $value
    }
    foreach {-> value} [regexp -all -inline {\n\s*max_transition\s*:\s*"?([0-9.eE+-]+)"?\s*;} $text] {
        lappend pin_transition [list $value $library]
    }
}
if {![llength $kit_fanout]} {
    fail "no Liberty file gives default_max_fanout"
}
set kit_transition_min [tcl::mathfunc::min {*}$kit_transition]
set kit_fanout_min [expr {int([tcl::mathfunc::min {*}$kit_fanout])}]
lassign [lindex [lsort -real -index 0 $pin_transition] 0] pin_transition_min pin_transition_library

# Technology LEF
set lef [regsub -all {#[^\n]*} [read_text $tech_lef] ""]
if {![regexp {UNITS\s+DATABASE\s+MICRONS\s+(\d+)\s*;} $lef -> database_units]} {
    fail "cannot parse [kit_name $tech_lef]: no DATABASE MICRONS"
}
array set trunk_rule {}
foreach layer $trunk_layers {
    if {![regexp "\\nLAYER\\s+$layer\\s*\\n(.*?)\\nEND\\s+$layer\\M" $lef -> body]} {
        fail "[kit_name $tech_lef] has no layer $layer"
    }
    if {![regexp {\mTYPE\s+ROUTING\s*;} $body]} {
        fail "[kit_name $tech_lef]: $layer is not a routing layer"
    }
    if {![regexp {\n\s*WIDTH\s+([0-9.]+)\s*;} $body -> min_width] || ![string is double -strict $min_width]} {
        fail "[kit_name $tech_lef]: no WIDTH on $layer"
    }
    set width [expr {round($trunk_width_factor * $min_width * $database_units) / double($database_units)}]
    if {[regexp {\mMAXWIDTH\s+([0-9.]+)\s*;} $body -> max_width] && $width > $max_width} {
        fail "$layer: a trunk width of $width um exceeds MAXWIDTH $max_width"
    }

    # The spacing table row that covers the trunk width, at its longest parallel run.
    set spacing ""
    if {[regexp {SPACINGTABLE\s+PARALLELRUNLENGTH\s+([0-9.\s]+?)\s+(WIDTH\s.*?);} $body -> runs rows]} {
        set columns [llength $runs]
        foreach row [regexp -all -inline {WIDTH\s+[0-9.]+(?:\s+[0-9.]+)+} $rows] {
            set values [lrange $row 1 end]
            if {[llength $values] != $columns + 1} {
                fail "cannot parse the spacing table of $layer in [kit_name $tech_lef]"
            }
            if {[lindex $values 0] <= $width} {
                set spacing [tcl::mathfunc::max {*}[lrange $values 1 end]]
            }
        }
    } else {
        regexp {\n\s*SPACING\s+([0-9.]+)\s*;} $body -> spacing
    }
    if {$spacing eq "" || ![string is double -strict $spacing]} {
        fail "[kit_name $tech_lef]: no spacing rule on $layer"
    }
    if {$width < $min_width} {
        fail "$layer: trunk width $width um is below the kit's $min_width um"
    }
    set trunk_rule($layer) [list $min_width $width $spacing]
}

# The other routing layers keep their own width in the rule, so that the router
# is told every layer's width.
set layer_widths {}
# Layers are cut out one name at a time: a single pattern with a back reference
# takes minutes on this LEF.
foreach {-> layer} [regexp -all -inline {\nLAYER\s+(\w+)\s*\n} $lef] {
    if {![regexp "\\nLAYER\\s+$layer\\s*\\n(.*?)\\nEND\\s+$layer\\M" $lef -> body]} {
        fail "[kit_name $tech_lef]: layer $layer has no END"
    }
    if {![regexp {\mTYPE\s+ROUTING\s*;} $body]} continue
    if {![regexp {\n\s*WIDTH\s+([0-9.]+)\s*;} $body -> min_width] || ![string is double -strict $min_width]} {
        fail "[kit_name $tech_lef]: no WIDTH on $layer"
    }
    lappend layer_widths $layer $min_width
}

# Derived values
set late_cell [expr {(1 + $ocv_percent / 100) * (1 + $aging_percent / 100)}]
set late_net [expr {1 + $ocv_percent / 100}]
set early [expr {1 - $ocv_percent / 100}]
set early_fast_data [expr {$early * (1 - $hold_percent / 100)}]
set data_transition [expr {min($data_transition_target, $kit_transition_min)}]
set clock_transition [expr {min($clock_transition_target, $kit_transition_min)}]
set fanout $kit_fanout_min

# Nothing may loosen the kit: it has no derates of its own, so every factor must
# lie on the pessimistic side of 1, and every limit at or below the kit's.
if {$late_cell < 1 || $late_net < 1 || $early > 1 || $early_fast_data > $early} {
    fail "a derate would loosen the kit's timing"
}
if {$data_transition > $kit_transition_min || $clock_transition > $data_transition} {
    fail "a transition limit would loosen the kit's $kit_transition_min ns"
}
if {$fanout > $kit_fanout_min} {
    fail "the fanout limit would loosen the kit's $kit_fanout_min"
}

proc number {value} {
    return [format %.6g $value]
}

set generated "# Generated by scripts/longlife_setup.tcl from the installed IHP SG13G2 kit. Do not edit."
set sources {}
foreach file [concat $liberty_files [list $tech_lef]] {
    lappend sources "#   [kit_name $file]"
}

# longlife.sdc
set sdc [list $generated "# Read:" {*}$sources "#" \
    "# Kit limits: default_max_transition [number $kit_transition_min] ns at the tightest library," \
    "# default_max_fanout $kit_fanout_min, no derates. The timer also applies the pin limits," \
    "# the tightest of which is [number $pin_transition_min] ns in $pin_transition_library." \
    "" \
    "# Corner role" \
    "# Sign-off sets SIGNOFF_ROLE and the flow sets LONGLIFE_ROLE, as a Tcl or an" \
    "# environment variable. A session with several corners sets neither." \
    "set longlife_role \"\"" \
    "foreach longlife_name {SIGNOFF_ROLE LONGLIFE_ROLE} \{" \
    "  if {\[info exists ::\$longlife_name\]} \{" \
    "    set longlife_role \[set ::\$longlife_name\]" \
    "    break" \
    "  \}" \
    "  if {\[info exists ::env(\$longlife_name)\]} \{" \
    "    set longlife_role \$::env(\$longlife_name)" \
    "    break" \
    "  \}" \
    "\}" \
    "" \
    "# OCV and aging" \
    "# Late cell delays carry [number $aging_percent]% of aging on top of [number $ocv_percent]% OCV." \
    "set_timing_derate -late -cell_delay [number $late_cell]" \
    "set_timing_derate -late -net_delay [number $late_net]" \
    "set_timing_derate -early -cell_delay [number $early]" \
    "set_timing_derate -early -net_delay [number $early]" \
    "" \
    "# Hold margin at the fast corner" \
    "if {\$longlife_role eq \"fast\"} \{" \
    "  set_timing_derate -early -data -cell_delay [number $early_fast_data]" \
    "  set_timing_derate -early -data -net_delay [number $early_fast_data]" \
    "\}" \
    "" \
    "# Design rules" \
    "set_max_transition [number $data_transition] \[current_design\]" \
    "set_max_transition -clock_path [number $clock_transition] \[all_clocks\]" \
    "set_max_fanout $fanout \[current_design\]" \
    ""]

# clock_trunk_ndr.tcl
set widths {}
set spacings {}
foreach {layer min_width} $layer_widths {
    if {$layer in $trunk_layers} {
        lassign $trunk_rule($layer) min_width width spacing
        lappend widths $layer [number $width]
        lappend spacings $layer [number $spacing]
    } else {
        lappend widths $layer [number $min_width]
    }
}
set ndr [list $generated "# Read:" "#   [kit_name $tech_lef]" "#" \
    "# Trunk width is twice the layer's WIDTH on the trunk layers. Spacing there is" \
    "# the spacing table's value for that width at the longest parallel run. Other" \
    "# layers keep their own WIDTH." \
    "" \
    "# Trunk rule" \
    "set clock_trunk_layers [join $trunk_layers -]" \
    "create_ndr -name clock_trunk -width {$widths} -spacing {$spacings}" \
    "" \
    "# Trunk nets" \
    "# A clock net is a trunk net when every load passes the clock on: a buffer, an" \
    "# inverter, a clock gate or a hardened block. Nets that reach a register or an" \
    "# SRAM clock pin are leaves and keep the default rule. Call this after the tree" \
    "# is built." \
    "proc assign_clock_trunk_ndr {} \{" \
    "  set block \[ord::get_db_block\]" \
    "  set rule \[\$block findNonDefaultRule clock_trunk\]" \
    "  set clock_nets \[sta::find_all_clk_nets\]" \
    "  set clock_names {}" \
    "  foreach net \$clock_nets \{" \
    "    dict set clock_names \[\$net getName\] 1" \
    "  \}" \
    "  set count 0" \
    "  foreach net \$clock_nets \{" \
    "    set trunk 1" \
    "    foreach iterm \[\$net getITerms\] \{" \
    "      if {!\[\$iterm isInputSignal\]} continue" \
    "      set inst \[\$iterm getInst\]" \
    "      set master \[\$inst getMaster\]" \
    "      set lib_cell \[lindex \[get_lib_cells -quiet */\[\$master getName\]\] 0\]" \
    "      if {\$lib_cell ne \"\" && (\[get_property \$lib_cell is_buffer\] || \[get_property \$lib_cell is_inverter\])} continue" \
    "      if {\[\$master isBlock\] && (\$lib_cell eq \"\" || !\[get_property \$lib_cell is_memory\])} continue" \
    "      set passes 0" \
    "      foreach output \[\$inst getITerms\] \{" \
    "        set driven \[\$output getNet\]" \
    "        if {\[\$output isOutputSignal\] && \$driven ne \"NULL\" && \[dict exists \$clock_names \[\$driven getName\]\]} \{" \
    "          set passes 1" \
    "        \}" \
    "      \}" \
    "      if {!\$passes} \{" \
    "        set trunk 0" \
    "        break" \
    "      \}" \
    "    \}" \
    "    if {\$trunk} \{" \
    "      \$net setNonDefaultRule \$rule" \
    "      incr count" \
    "    \}" \
    "  \}" \
    "  return \$count" \
    "\}" \
    ""]

# Write or compare
file mkdir $out_dir
foreach {name lines} [list longlife.sdc $sdc clock_trunk_ndr.tcl $ndr] {
    set channel [open $out_dir/$name w]
    puts -nonewline $channel [join $lines "\n"]
    close $channel
}
note "late cell [number $late_cell], late net [number $late_net], early [number $early], early data at fast [number $early_fast_data]"
note "max transition [number $data_transition] ns data, [number $clock_transition] ns clock, max fanout $fanout"
foreach layer $trunk_layers {
    lassign $trunk_rule($layer) min_width width spacing
    note "$layer trunk width [number $width] um (kit [number $min_width]), spacing [number $spacing] um"
}
if {$check} {
    set differs 0
    foreach name {longlife.sdc clock_trunk_ndr.tcl} {
        set committed $root/constraints/$name
        if {![file readable $committed]} {
            puts stderr "longlife_setup: constraints/$name is missing"
            set differs 1
        } elseif {[read_text $committed] ne [read_text $out_dir/$name]} {
            puts stderr "longlife_setup: constraints/$name differs from the kit's set-up (regenerate it and compare $out_dir/$name)"
            set differs 1
        }
    }
    if {$differs} {
        exit 1
    }
    note "committed set-up matches the kit"
} else {
    note "wrote $out_dir/longlife.sdc and $out_dir/clock_trunk_ndr.tcl"
}
