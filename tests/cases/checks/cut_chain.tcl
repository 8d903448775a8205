# chain 3 cut at its first flip-flop: the SI pin is disconnected
read_db $::env(DAMAGE_IN)
set block [ord::get_db_block]

set net [[$block findBTerm {scan_in[3]}] getNet]
set cut 0
while {!$cut && $net ne "NULL"} {
  set next NULL
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && [string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      puts "cut: [[$iterm getInst] getName]/SI"
      $iterm disconnect
      set cut 1
      break
    }
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB[0-9])} $master]} {
      set next [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  set net $next
}
if {!$cut} {
  error "no flip-flop found on chain 3"
}
write_db $::env(DAMAGE_OUT)
