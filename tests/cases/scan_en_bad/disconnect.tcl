read_db $::env(PCA_DATABASE)

# first scan flop of the block, SE left floating
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} { continue }
  set pin [$inst findITerm SE]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} { continue }
  set net [[$pin getNet] getName]
  $pin disconnect
  write_db $::env(PCA_DAMAGED)
  # named as STA reports it, without the escapes that the database keeps
  puts "scan_en_bad: [string map {\\ {}} [$inst getName]]/SE taken off $net"
  exit 0
}
puts "scan_en_bad: no scan flop with a connected SE pin"
exit 1
