# Reset tree bound check

# Stop unless every path from rst_n is held to the reset tree bound. A later read of
# the constraints replaces the bound with their own 8.0 ns, and the repairs then work
# to that.
proc check_reset_bound {bound} {
  sta::redirect_string_begin
  report_checks -from [get_ports rst_n] -path_delay max -format end
  set lines [split [sta::redirect_string_end] "\n"]
  set endpoints 0
  foreach line $lines {
    if {[regexp {^(\S+) \(\S+\)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \((MET|VIOLATED)\)$} $line -> pin required]} {
      incr endpoints
      if {$required > $bound} {
        error "reset path to $pin has $required ns of required delay, over the bound of $bound ns"
      }
      puts "Reset path to $pin: $required ns required, within the bound of $bound ns"
    } elseif {[regexp {VIOLATED|MET} $line]} {
      error "reset path report line not understood: $line"
    }
  }
  if {$endpoints == 0} {
    error "no timed path from rst_n"
  }
}
