proc load_settings {block} {
  uplevel #0 [list source flow/$block/setup.tcl]
  if {[info exists ::env(RTL_FILES)] && $::env(RTL_FILES) ne ""} {
    set ::synth(rtl) $::env(RTL_FILES)
  }
}

# Printed for make, which hashes a stage's settings into its stamp
if {[info exists argv0] && [file tail $argv0] eq "settings.tcl"} {
  lassign $argv block stage
  load_settings $block
  if {$stage eq "rtl"} {
    puts [join $synth(rtl) "\n"]
  } elseif {$stage eq "macro_files"} {
    set files {}
    foreach {key value} [array get macros] { lappend files {*}$value }
    puts [join [lsort -unique $files] "\n"]
  } elseif {[array exists $stage]} {
    foreach key [lsort [array names $stage]] { puts "$stage\($key\) [set ${stage}($key)]" }
  }
}
