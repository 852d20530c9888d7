source [file join [file dirname [info script]] layout_session.tcl]

# Run in the open timer, whose clock gates pass no rising edge while their test enable is held at 1, as
# sign-off's do. The router's timer times the registers behind them either way, so it would hide a hold
# on scan_en in the shift constraints.
set parasitics [read_timing]

# registers behind each clock gate, through the buffers of its tree
set gates {}
set gated [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  lappend gates [$inst getName]
  set nets [list [[$inst findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$load getMaster] getName]]} {
        foreach output [$load getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      } else {
        dict set gated [string map {\\ ""} [$load getName]] 1
      }
    }
  }
}

# one hold path to every endpoint
set worst_gated 1e9
set worst_free 1e9
set worst_all 1e9
set timed [dict create]
foreach path [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set slack [get_property $path slack]
  set register [regsub {/[^/]+$} [get_full_name [get_property $path endpoint]] ""]
  dict set timed $register 1
  set worst_all [expr {min($worst_all, $slack)}]
  if {[dict exists $gated $register]} {
    set worst_gated [expr {min($worst_gated, $slack)}]
  } else {
    set worst_free [expr {min($worst_free, $slack)}]
  }
}

set registers [lmap cell [all_registers -cells] {get_full_name $cell}]
set untimed [lmap register $registers {if {[dict exists $timed $register]} continue; set register}]
set gated_untimed [lmap register [dict keys $gated] {if {[dict exists $timed $register]} continue; set register}]

# the worst path of scan_en
proc worst {delay args} {
  set paths [find_timing_paths -path_delay $delay {*}$args -group_path_count 1]
  if {[llength $paths] == 0} {
    return [list 1e9 "no path"]
  }
  set path [lindex $paths 0]
  return [list [get_property $path slack] \
    "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"]
}
set scan_hold [worst min -from [get_ports scan_en]]
set scan_setup [worst max -from [get_ports scan_en]]
# odb's names keep the escaped brackets that get_pins needs
set gate_hold [list 1e9 "no path"]
if {[llength $gates]} {
  set gate_hold [worst min -to [get_pins [lmap gate $gates {string cat $gate /SE}]]]
}

proc slack {value} {
  expr {$value >= 1e9 ? "no path" : [format %.1f $value]}
}

set lines [list "shift timing at $corner, parasitics $parasitics, $clock_mode clocks, [file tail $sdc_file]" \
  "clock gates [llength $gates], registers behind them [dict size $gated], registers in all [llength $registers]" \
  "registers with a hold check: [expr {[llength $registers] - [llength $untimed]}] of [llength $registers]" \
  "registers behind clock gates with a hold check: [expr {[dict size $gated] - [llength $gated_untimed]}] of [dict size $gated]" \
  [format "%-40s %10s  %s" class "slack ps" "worst path"] \
  [format "%-40s %10s" "hold, registers behind clock gates" [slack $worst_gated]] \
  [format "%-40s %10s" "hold, other registers and macros" [slack $worst_free]] \
  [format "%-40s %10s  %s" "hold from scan_en" [slack [lindex $scan_hold 0]] [lindex $scan_hold 1]] \
  [format "%-40s %10s  %s" "setup from scan_en" [slack [lindex $scan_setup 0]] [lindex $scan_setup 1]] \
  [format "%-40s %10s  %s" "hold at clock-gate test enables" [slack [lindex $gate_hold 0]] [lindex $gate_hold 1]] \
  [format "%-40s %10s" "hold, every endpoint" [slack $worst_all]]]

if {[llength $gates] == 0 || [dict size $gated] == 0} {
  fail "no register behind a clock gate was found"
}
if {[llength $gated_untimed]} {
  fail "[llength $gated_untimed] registers behind clock gates have no hold check, such as [lindex $gated_untimed 0]"
}
if {[llength $untimed]} {
  fail "[llength $untimed] registers have no hold check, such as [lindex $untimed 0]"
}
foreach {label result} [list "hold from scan_en" $scan_hold "setup from scan_en" $scan_setup \
    "hold at clock-gate test enables" $gate_hold] {
  if {[lindex $result 1] eq "no path"} {
    fail "$label is not timed"
  } elseif {[lindex $result 0] < 0} {
    fail "$label misses by [format %.1f [expr {-[lindex $result 0]}]] ps"
  }
}
if {$worst_all < 0} {
  fail "shift hold misses by [format %.1f [expr {-$worst_all}]] ps"
}
lappend lines [expr {$failures ? "shift timing: FAIL" : "shift timing: pass"}]
write_lines $lines
exit [expr {$failures ? 1 : 0}]
