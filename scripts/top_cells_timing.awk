# SESSION FIGURES
$1 == "session" { session = $2 "_" $3; sessions[session] = 1; next }
$1 == "hold" {
  name = $2; master[name] = $3; previous[name] = $7; loads[name] = $8
  hold[name, session] = $4; setup[name, session] = $5; delay[name, session] = $6
  names[name] = 1; next
}
$1 == "delay" { line[$2] = line[$2] sprintf(" %s hold %s setup %s", session, $(NF - 2), $NF); head[$2] = $3 " ps, " $4 " registers" (NF > 9 ? ", partition " $5 : ""); next }
{ print "TOP_CELLS_TIMING FAIL unparsed line in " FILENAME ": " $0; failed = 1; exit 1 }

END {
  if (failed) exit 1

  # WORST HOLD SLACK OF EACH HOLD BUFFER
  # Over every session with a timed path through it, and whether func mode times any.
  for (name in names) {
    worst = ""; timed_func = 0
    for (s in sessions) {
      value = hold[name, s]
      if (value == "none") continue
      if (s ~ /_func$/) timed_func = 1
      if (worst == "" || value + 0 < worst + 0) worst = value
    }
    if (worst == "") { untimed++; continue }
    if (!timed_func) shift_only++
    bucket = worst < 10 ? "a under 10" : worst < 25 ? "b 10 to 25" : worst < 50 ? "c 25 to 50" : worst < 100 ? "d 50 to 100" : "e 100 or more"
    buckets[bucket]++
    total++
  }
  printf "hold buffers timed %d, with no timed path in any session %d, timed in shift mode only %d\n", total, untimed + 0, shift_only + 0
  split("a under 10|b 10 to 25|c 25 to 50|d 50 to 100|e 100 or more", order, "|")
  for (i = 1; i <= 5; i++) printf "hold buffers with worst hold slack %s ps: %d\n", substr(order[i], 3), buckets[order[i]]

  # CHAINS
  # A chain ends at a hold buffer whose output feeds no single hold buffer. Its cells share the paths,
  # so in each session floor(slack / largest delay) of them could go, and the least over sessions is
  # the estimate.
  for (name in names) if (previous[name] in names && loads[previous[name]] == 1) fed[previous[name]] = name
  for (name in names) {
    if (name in fed) continue
    length_ = 0; cells = ""
    for (cell = name; cell in names; cell = (loads[previous[cell]] == 1 ? previous[cell] : "")) { length_++; cells = cells " " cell; if (!(previous[cell] in names)) break }
    split(substr(cells, 2), members, " ")
    spare = length_
    for (s in sessions) {
      slack = ""; largest = 0
      for (m in members) {
        value = hold[members[m], s]
        if (value != "none" && (slack == "" || value + 0 < slack + 0)) slack = value
        if (delay[members[m], s] != "none" && delay[members[m], s] + 0 > largest) largest = delay[members[m], s] + 0
      }
      if (slack == "" || largest == 0) continue
      room = slack < 0 ? 0 : int(slack / largest)
      if (room < spare) spare = room
    }
    chains++; chained += length_; removable += spare
    if (spare) { chains_with_room++ }
  }
  printf "hold chains %d holding %d buffers, %d chains with room, about %d buffers not needed by any timed path\n", chains, chained, chains_with_room + 0, removable

  # CLOCK DELAY BUFFERS
  for (name in line) printf "delay %s %s:%s\n", name, head[name], line[name] | "sort -V"
  close("sort -V")
}
