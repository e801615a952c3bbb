# SETUP
BEGIN {
  if (factor <= 0 || scope == "" || clocks == "") {
    print "FAIL usage: awk -v factor=SCALE -v scope=A/B/C -v clocks=NET_LIST -f ir_scale_vcd.awk IN.vcd" > "/dev/stderr"
    failed = 1
    exit 1
  }
  while ((getline name < clocks) > 0)
    clock[name] = 1
  close(clocks)
  depth = 0
  header = 1
  lines = 0
  dropped = 0
}

# HEADER
# Declarations are held until the end of the header, because a clock net's code can be declared in a scope
# above the one that names it.
header && $1 == "$scope" {
  path[++depth] = $3
  held[++lines] = $0
  next
}
header && $1 == "$upscope" {
  depth--
  held[++lines] = $0
  next
}
header && $1 == "$var" {
  here = path[1]
  for (level = 2; level <= depth; level++)
    here = here "/" path[level]
  if (here == scope && ($5 in clock))
    drop[$4] = 1
  held[++lines] = $0
  held_code[lines] = $4
  next
}
header && $1 == "$timescale" {
  if ($2 != "1ps" || $3 != "$end") {
    print "FAIL unexpected timescale line: " $0 > "/dev/stderr"
    failed = 1
    exit 1
  }
  held[++lines] = "$timescale 1fs $end"
  next
}
header && $1 == "$enddefinitions" {
  for (line = 1; line <= lines; line++) {
    if ((line in held_code) && (held_code[line] in drop)) {
      dropped++
      continue
    }
    print held[line]
  }
  print
  header = 0
  next
}
header {
  held[++lines] = $0
  next
}

# CHANGES
# Times shrink by the factor, so every remaining net toggles that much more often at the same duty.
/^#/ {
  time = substr($0, 2) + 0
  if (!started) {
    start = time
    started = 1
  }
  printf "#%d\n", (time - start) * 1000 / factor + 0.5
  next
}
/^[bBrR]/ {
  if ($2 in drop)
    next
  print
  next
}
/^[01xXzZ]/ {
  if (substr($0, 2) in drop)
    next
  print
  next
}
{
  print
}

END {
  if (failed)
    exit 1
  if (header || !started) {
    print "FAIL the dump has no changes" > "/dev/stderr"
    exit 1
  }
  printf "dropped %d clock net declarations\n", dropped > "/dev/stderr"
}
