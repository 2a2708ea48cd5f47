set checks_dir $::env(CHECKS_DIR)
file mkdir $checks_dir

proc input_file {variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    error "$variable is not set"
  }
  if {![file readable $::env($variable)]} {
    error "$variable: no file $::env($variable)"
  }
  return $::env($variable)
}

# REPORT
# Each line goes to the terminal and to the report. The last line of the
# report is the verdict, which flow/checks/summary.py reads.
proc open_report {name} {
  set ::report_file [open [file join $::checks_dir $name.txt] w]
}

proc note {line} {
  puts $line
  puts $::report_file $line
}

proc verdict {state text} {
  note "RESULT $state $text"
  close $::report_file
  exit [expr {$state eq "FAIL" ? 1 : 0}]
}

# CELLS
# Fill, taps, decaps and other cells without logic.
proc is_physical {master} {
  expr {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
        || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]}
}

proc flavour {master} {
  if {[regexp {_ASAP7_75t_(SL|L|R|SRAM)$} [$master getName] -> suffix]} {
    return [dict get {L LVT SL SLVT R RVT SRAM SRAM} $suffix]
  }
  return other
}

proc microns {block value} {
  return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}
