# The SI pin of the 100th flop along chain 2 is moved to the flop's own D net, so shifting loads
# functional data there.
set net [[$block findBTerm {scan_in[2]}] getNet]
set flop NULL
for {set count 0} {$count < 100} {incr count} {
  set next NULL
  set queue [list $net]
  while {[llength $queue] && $next eq "NULL"} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set next [$iterm getInst]
      } elseif {[regexp {^(BUF|HB|INV)} $master]} {
        lappend queue [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  set flop $next
  set net [[$flop findITerm QN] getNet]
}
set si [$flop findITerm SI]
$si disconnect
$si connect [[$flop findITerm D] getNet]
puts "scan_link_cut: SI of [$flop getName] moved to its D net"
