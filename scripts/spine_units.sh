#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

variant="${UNITS_VARIANT:-spine_units}"
flat_variant="${FLAT_VARIANT:-base}"
views="${SLICE_VIEWS:-$PWD/build/flow/lpf_slice/views/$flat_variant}"
threads="${THREADS:-2}"
out="build/spine_units"
reports="build/flow/lpf_top/reports/asap7/lpf_top"
hier_report="$reports/$variant/synth_stat.txt"
flat_report="$reports/$flat_variant/synth_stat.txt"

fail() {
  echo "SPINE UNITS FAIL: $*" >&2
  exit 1
}

# INPUTS
# The table names the commit of the RTL, so the RTL must be that commit
[ -z "$(git status --porcelain -- rtl)" ] || fail "rtl/ differs from its last commit"
commit=$(git log -1 --format=%h -- rtl)
[ -n "$commit" ] || fail "rtl/ has no commit"
[ -f "$views/lpf_slice_slow.lib" ] || fail "no partition Liberty view in $views"
[ -f "$flat_report" ] || fail "no flat synthesis report at $flat_report"

# SYNTHESIS WITH THE HIERARCHY KEPT
# The flow's own synthesis and settings in a variant of their own. The platform flattens every module below 1,000
# NAND2 equivalents, so a minimum of zero is given to keep them all.
mkdir -p "$out"
make -C flow top-clean FLOW_VARIANT="$variant" > "$out/synth.log" 2>&1
make -C flow top-synth FLOW_VARIANT="$variant" SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0 \
  TOP_THREADS="$threads" SLICE_VIEWS="$views" >> "$out/synth.log" 2>&1 || {
  tail "$out/synth.log"
  fail "synthesis of variant $variant, log in $out/synth.log"
}
[ -f "$hier_report" ] || fail "no report at $hier_report"

# TABLES
awk -v commit="$commit" -v variant="$variant" -v flat_variant="$flat_variant" -f /dev/stdin "$hier_report" \
  "$flat_report" > "$out/spine_units.rst" <<'AWK' || fail "tables not written"
function fail(message) {
  print "SPINE UNITS FAIL: " message > "/dev/stderr"
  failed = 1
  exit 1
}

function grouped(number,    text, tail) {
  text = sprintf("%d", number < 0 ? -number : number)
  tail = ""
  while (length(text) > 3) {
    tail = "," substr(text, length(text) - 2) tail
    text = substr(text, 1, length(text) - 3)
  }
  return (number < 0 ? "-" : "") text tail
}

function decimal(number,    text, point) {
  text = sprintf("%.1f", number)
  point = index(text, ".")
  return grouped(substr(text, 1, point - 1)) substr(text, point)
}

function class_of(type) {
  if (type ~ /^(DFF|SDF)/) return "flop"
  if (type ~ /^INV/) return "inverter"
  if (type ~ /^BUF/) return "buffer"
  if (type ~ /^TIE/) return "tie"
  return "logic"
}

function unit_of(module,    path, rule) {
  path = module
  if (index(path, "$") > 0) {
    sub(/^[^$]*\$/, "", path)
  }
  for (rule = 1; rule <= rules; rule++) {
    if (path ~ pattern[rule]) return rule
  }
  fail("module " module " belongs to no unit")
}

BEGIN {
  rules = 0
  pattern[++rules] = "^lpf_top\\.u_spine\\.gen_queue\\[[0-9]+\\]\\.u_queue$"
  label[rules] = "Candidate queues"; instance[rules] = "``gen_queue[0:7].u_queue``"; expected[rules] = 8
  pattern[++rules] = "^lpf_top\\.u_spine\\.u_grant$"
  label[rules] = "Grant"; instance[rules] = "``u_grant``"; expected[rules] = 1
  pattern[++rules] = "^lpf_top\\.u_spine\\.gen_port\\[[0-9]+\\]\\.u_port$"
  label[rules] = "Request ports"; instance[rules] = "``gen_port[0:1].u_port``"; expected[rules] = 2
  pattern[++rules] = "^lpf_top\\.u_spine\\.u_inflight$"
  label[rules] = "In-flight counts and quota flags"; instance[rules] = "``u_inflight``"; expected[rules] = 1
  pattern[++rules] = "^lpf_top\\.u_spine\\.u_drain$"
  label[rules] = "Drain window"; instance[rules] = "``u_drain``"; expected[rules] = 1
  pattern[++rules] = "^lpf_top\\.u_spine\\.u_counts$"
  label[rules] = "Epoch counts and snapshot"; instance[rules] = "``u_counts``"; expected[rules] = 1
  pattern[++rules] = "^lpf_top\\.u_spine\\.u_epoch$"
  label[rules] = "Epoch and throttle levels"; instance[rules] = "``u_epoch``"; expected[rules] = 1
  pattern[++rules] = "^lpf_top\\.u_spine\\.u_status$"
  label[rules] = "Drop counters and status"; instance[rules] = "``u_status``"; expected[rules] = 1
  pattern[++rules] = "^lpf_top\\.u_spine\\.u_config_core(\\..*)?$"
  label[rules] = "Core copy of the configuration"; instance[rules] = "``u_config_core``"; expected[rules] = 2
  pattern[++rules] = "^lpf_top\\.u_spine\\.u_config_ring(\\..*)?$"
  label[rules] = "Ring side of the handshake"; instance[rules] = "``u_config_ring``"; expected[rules] = 2
  pattern[++rules] = "^lpf_top\\.u_spine\\.u_ring_regs$"
  label[rules] = "Ring registers"; instance[rules] = "``u_ring_regs``"; expected[rules] = 1
  pattern[++rules] = "^lpf_top\\.u_spine\\.u_ring_node$"
  label[rules] = "Ring node"; instance[rules] = "``u_ring_node``"; expected[rules] = 1
  # The spine module itself holds only its units, so it has no row
  pattern[++rules] = "^lpf_top\\.u_spine$"
  label[rules] = ""; instance[rules] = ""; expected[rules] = 1
  pattern[++rules] = "^lpf_top\\.u_(core|ring)_reset$"
  label[rules] = "Reset synchronizers"; instance[rules] = "``u_core_reset``, ``u_ring_reset``"; expected[rules] = 2
  pattern[++rules] = "^lpf_top$"
  label[rules] = "Top level's own cells"; instance[rules] = "``lpf_top``"; expected[rules] = 1
  classes = split("flop inverter buffer tie logic", class_order, " ")
  class_label["flop"] = "Flops"
  class_label["inverter"] = "Inverters"
  class_label["buffer"] = "Buffers"
  class_label["tie"] = "Tie cells"
  class_label["logic"] = "Other logic"
}

FNR == 1 {
  file++
  module = ""
  tree = 0
}

/^=== design hierarchy ===$/ {
  tree = 1
  module = ""
  next
}

/^=== .* ===$/ {
  module = $2
  if (file == 1) {
    rule = unit_of(module)
    modules[rule]++
  }
  seen[file, module] = 1
  next
}

# The hierarchy section repeats the totals, and only its cell count is read
tree && /^ +[0-9]+ +[-0-9.E+]+ +cells$/ {
  hierarchy_total = $1
  next
}

tree {
  next
}

module != "" && /^ +[0-9]+ +[-0-9.E+]+ +cells$/ {
  local_count[file, module] = $1
  counted[file, module] = 0
  next
}

module != "" && NF == 3 && $1 ~ /^[0-9]+$/ && ($3 ~ /_ASAP7_75t_/ || $3 == "lpf_slice") {
  counted[file, module] += $1
  if ($3 == "lpf_slice") {
    partitions[file] += $1
    next
  }
  class = class_of($3)
  by_class[file, class] += $1
  total[file] += $1
  if (file == 1) {
    rule = unit_of(module)
    cells[rule] += $1
    if (class == "flop") {
      flops[rule] += $1
    }
    if (index(module, "$") == 0) {
      area[rule] += $2
    }
  }
  next
}

module != "" && /^ +Chip area for module / {
  if (file == 1 && index(module, "$") > 0) {
    value = $NF
    area[unit_of(module)] += value
  }
  next
}

END {
  if (failed) {
    exit 1
  }
  if (file != 2) fail("expected two reports, read " file)
  for (key in seen) {
    split(key, part, SUBSEP)
    if (local_count[key] + 0 != counted[key] + 0) {
      fail("report " part[1] ", module " part[2] ": cell lines sum to " counted[key] ", its count is " local_count[key])
    }
  }
  for (rule = 1; rule <= rules; rule++) {
    if (modules[rule] != expected[rule]) {
      fail("unit " rule " (" pattern[rule] ") has " modules[rule] + 0 " modules, expected " expected[rule])
    }
  }
  if (hierarchy_total == "") fail("no hierarchy total in the hierarchical report")
  if (total[1] + partitions[1] != hierarchy_total) {
    fail("units sum to " total[1] " and " partitions[1] " partitions, the report's total is " hierarchy_total)
  }
  if (partitions[1] != 8 || partitions[2] != 8) {
    fail("partition instances " partitions[1] " and " partitions[2] ", not 8")
  }
  if (total[2] == 0) fail("no cells read from the flat report")

  printf "Generated by ``scripts/spine_units.sh`` from the RTL of commit %s: ", commit
  print "the flow's synthesis with every module kept"
  printf "(variant ``%s``) and its flat synthesis report (variant ``%s``). Cells exclude the eight partitions.\n\n", \
    variant, flat_variant

  rule_line = "================================ ==================================== ====== ===== ========="
  print rule_line
  printf "%-32s %-36s %6s %5s %9s\n", "Unit", "Instance", "Cells", "Flops", "Area, um2"
  print rule_line
  for (rule = 1; rule <= rules; rule++) {
    if (label[rule] == "") {
      if (cells[rule] != 0) fail("lpf_spine has cells of its own")
      continue
    }
    printf "%-32s %-36s %6s %5s %9s\n", label[rule], instance[rule], grouped(cells[rule]), grouped(flops[rule]), \
      decimal(area[rule])
    sum_area += area[rule]
    sum_flops += flops[rule]
  }
  printf "%-32s %-36s %6s %5s %9s\n", "Total", "", grouped(total[1]), grouped(sum_flops), decimal(sum_area)
  print rule_line
  print ""

  rule_line = "=============== ============ ====== =========="
  print rule_line
  printf "%-15s %-12s %6s %10s\n", "Cells", "Hierarchical", "Flat", "Difference"
  print rule_line
  for (index_class = 1; index_class <= classes; index_class++) {
    class = class_order[index_class]
    printf "%-15s %12s %6s %10s\n", class_label[class], grouped(by_class[1, class]), grouped(by_class[2, class]), \
      grouped(by_class[1, class] - by_class[2, class])
  }
  printf "%-15s %12s %6s %10s\n", "Total", grouped(total[1]), grouped(total[2]), grouped(total[1] - total[2])
  print rule_line
}
AWK
cat "$out/spine_units.rst"
