# Bank 2's face status taken off its net, in memory only.
set face [[$top findInst u_bank2] findITerm sts_face]
if {$face eq "NULL"} {
  fail "u_bank2 has no pin sts_face"
}
$face disconnect
