# Compares what two layout settings files set: each is read in an interpreter
# of its own, with flow_dir set as setup.tcl sets it, after the common
# settings (setup.tcl's and setup_closing.tcl's plain "set" lines), and every
# variable that the two leave different is listed. Exits 0 only if none is.
#
#   tclsh flow/lib/settings_compare.tcl FLOW_DIR FILE_A FILE_B

if {[llength $argv] != 3} {
  puts stderr "usage: tclsh settings_compare.tcl FLOW_DIR FILE_A FILE_B"
  exit 2
}
lassign $argv flow_dir file_a file_b

# the common settings are taken from the plain top-level "set NAME VALUE"
# commands of the two setup files, which is how they give their defaults
proc common_settings {flow_dir} {
  set commands {}
  foreach name {setup.tcl setup_closing.tcl} {
    set handle [open [file join $flow_dir phmm_engine $name]]
    set text [read $handle]
    close $handle
    set command ""
    foreach line [split $text \n] {
      if {$command eq "" && ![regexp {^set [a-z_]+ } $line]} {
        continue
      }
      append command $line \n
      if {[info complete $command]} {
        lappend commands $command
        set command ""
      }
    }
  }
  return $commands
}

proc settings_of {flow_dir file} {
  set child [interp create]
  $child eval [list set flow_dir $flow_dir]
  $child eval [list set project_dir [file dirname $flow_dir]]
  # the common settings may call these; they are not settings
  foreach name {setting} {
    $child eval [list proc $name {name default} {return $default}]
  }
  foreach command [common_settings $flow_dir] {
    if {[catch {$child eval $command} message]} {
      # a default computed from the environment or the kit is left out
      continue
    }
  }
  set before [dict create]
  foreach name [$child eval {info globals}] {
    if {[$child eval [list array exists $name]]} {
      continue
    }
    dict set before $name [$child eval [list set $name]]
  }
  if {[catch {$child eval [list source $file]} message]} {
    puts stderr "$file: $message"
    exit 2
  }
  set result [dict create]
  foreach name [$child eval {info globals}] {
    if {[$child eval [list array exists $name]]} {
      continue
    }
    dict set result $name [$child eval [list set $name]]
  }
  interp delete $child
  return $result
}

set a [settings_of $flow_dir $file_a]
set b [settings_of $flow_dir $file_b]
set differences 0
set compared 0
foreach name [lsort -unique [concat [dict keys $a] [dict keys $b]]] {
  if {$name in {argv argc argv0 auto_path env errorCode errorInfo tcl_interactive tcl_library tcl_patchLevel
      tcl_pkgPath tcl_platform tcl_version}} {
    continue
  }
  incr compared
  set in_a [dict exists $a $name]
  set in_b [dict exists $b $name]
  if {!$in_a || !$in_b} {
    puts "$name: set only by [expr {$in_a ? $file_a : $file_b}]"
    incr differences
  } elseif {[dict get $a $name] ne [dict get $b $name]} {
    puts "$name: [list [dict get $a $name]] against [list [dict get $b $name]]"
    incr differences
  }
}
if {$differences > 0} {
  puts "FAIL: $differences of $compared settings differ between $file_a and $file_b"
  exit 1
}
puts "PASS: $compared settings equal in $file_a and $file_b"
exit 0
