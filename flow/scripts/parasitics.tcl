# =============================================================================
# parasitics.tcl : SPEF read that fails on names it cannot match
# =============================================================================

# The timer only warns on a SPEF name that matches no instance, net or pin
# (STA-1648, STA-1650, STA-1652) and drops those parasitics, so such a file
# is refused. A file with | as its divider, as a flat layout's SPEF can be,
# is read through a copy with escaped slashes and the usual divider,
# because the netlist reader holds those slashes escaped.
proc read_parasitics {args} {
  set file [lindex $args end]
  set options [lrange $args 0 end-1]
  set handle [open $file]
  set header [read $handle 4096]
  close $handle
  set copy ""
  if {[regexp -line {^\*DIVIDER\s+\|} $header]} {
    close [file tempfile copy divider.spef]
    exec sed -e {s#\\/#/#g} -e {s#/#\\/#g} -e {s#|#/#g} $file > $copy
  }

  # The timer alone (sta) reports through its own redirect
  set logger [llength [info commands utl::teeStringBegin]]
  if {$logger} {
    utl::teeStringBegin
  } else {
    sta::redirect_string_begin
  }
  set failed [catch {read_spef {*}$options [expr {$copy ne "" ? $copy : $file}]} message]
  if {$logger} {
    set messages [utl::teeStringEnd]
  } else {
    set messages [sta::redirect_string_end]
  }
  if {$copy ne ""} {
    file delete $copy
  }
  if {$failed} {
    error "$file: $message"
  }
  set unmatched [regexp -all -line {^(\[WARNING STA-|Warning )16\d\d\M} $messages]
  if {$unmatched} {
    error "$file: $unmatched names match no net or pin of the design"
  }
}
