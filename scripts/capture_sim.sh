#!/usr/bin/env bash
# Scan capture simulation of the routed chip with extracted delays, slow and fast corners
# Usage: scripts/capture_sim.sh RESULTS [CORNER [SDF]]
# RESULTS is a results folder of the flow with 6_final.odb and 6_final.spef. CORNER
# runs one corner alone, and SDF replaces the SDF written for it, for example an
# edited copy of build/capture/CORNER/capture.sdf.
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
build=${CAPTURE_BUILD:-$root/build/capture}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
candidates=${CAPTURE_CANDIDATES:-128}
seed=${CAPTURE_SEED:-1}
start=$(date +%s)

fail() {
  echo "$1"
  echo "CAPTURE SIM FAIL"
  exit 1
}

# Inputs and tools
results=${1:-}
[ -n "$results" ] || fail "usage: scripts/capture_sim.sh RESULTS [CORNER [SDF]]"
results=$(cd "$results" 2> /dev/null && pwd) || fail "no results folder ${1}"
database=$results/6_final.odb
parasitics=$results/6_final.spef
corners=${2:-slow fast}
replacement=${3:-}
if [ -n "$replacement" ]; then
  [ -f "$replacement" ] || fail "no SDF $replacement"
  replacement=$(cd "$(dirname "$replacement")" && pwd)/$(basename "$replacement")
fi
for corner in $corners; do
  case $corner in
    slow | fast) ;;
    *) fail "unknown corner $corner" ;;
  esac
done
for tool in openroad iverilog vvp; do
  command -v "$tool" > /dev/null || fail "no $tool on PATH"
done
cells=$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
primitives=$kit/sg13g2_stdcell/verilog/sg13g2_udp.v
pads=$kit/sg13g2_io/verilog/sg13g2_io.v
macros=""
for macro in 1P_512x16 1P_256x16 1P_256x32 2P_512x32; do
  macros="$macros $kit/sg13g2_sram/verilog/RM_IHPSG13_${macro}_c2_bm_bist.v"
done
one_port=$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
two_port=$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
for file in "$database" "$parasitics" "$cells" "$primitives" "$pads" $macros "$one_port" "$two_port" \
  "$root/tests/capture_tb.sv"; do
  [ -f "$file" ] || fail "no file $file"
done
mkdir -p "$build"
cd "$root" || fail "no $root"
echo "database $database"

# Chain order
SCAN_ODB=$database SCAN_NETLIST=$build/chain_netlist.v SCAN_CHAIN_LIST=$build/chains.txt \
  openroad -no_init -exit scripts/scan_chains.tcl > "$build/chains.log" 2>&1 \
  || { grep "ERROR" "$build/chains.log"; fail "chain walk failed, see $build/chains.log"; }
grep "scan flops" "$build/chains.log"
awk '{ printf "%x\n", $2 }' "$build/chains.txt" > "$build/lengths.hex"

# SDF for each corner, netlist and crossings from the first session
netlist=$build/amaryllis.v
rm -f "$netlist"
for corner in $corners; do
  mkdir -p "$build/$corner"
  [ -f "$netlist" ] && write_netlist="" || write_netlist=$netlist
  TIMING_CORNER=$corner ODB_FILE=$database SPEF_FILE=$parasitics CAPTURE_DIR=$build/$corner \
    CAPTURE_NETLIST=$write_netlist openroad -no_init -no_splash -exit -threads 3 scripts/capture_sdf.tcl \
    > "$build/$corner/sdf.log" 2>&1 || fail "SDF at the $corner corner failed, see $build/$corner/sdf.log"
  if [ -n "$write_netlist" ]; then
    cp "$build/$corner/crossings.txt" "$build/$corner/groups.txt" "$build/$corner/drivers.txt" "$build/"
  fi
done
[ -f "$netlist" ] || fail "no netlist written"

# Chain positions of each crossing's source and first stage, and the pointer flops
awk 'NR == FNR { for (field = 3; field <= NF; field++) position[$field] = $1 " " field - 3; next }
     !($1 in position) || !($2 in position) { print "crossing off the chains: " $0 > "/dev/stderr"; exit 1 }
     { print position[$1], position[$2] }' "$build/chains.txt" "$build/crossings.txt" \
  > "$build/crossing_positions.txt" || fail "crossing flops missing from the chains"
awk '{ for (field = 3; field <= NF; field++) if ($field ~ /pointer_q|gray_q/) print $1, field - 3 }' \
  "$build/chains.txt" > "$build/ones.txt"
echo "$(wc -l < "$build/crossings.txt") synchroniser crossings, $(wc -l < "$build/ones.txt") pointer flops"

# Cell models
# Icarus rejects the kit's ifnone edge paths ("sorry: ifnone with an edge-sensitive
# path is not supported"), so the copy drops them. Each is the default of a set of
# conditional paths, and the SDF gives every path of a pin pair the same delay.
awk '/^[ \t]*ifnone/ { getline; next } { print }' "$cells" > "$build/cells.v"

# The kit's SRAM models start with unknown contents. The copies start at zero so
# that reads during shift give known data, where a tester would mask them.
sed '/reg \[P_DATA_WIDTH-1:0\] *dr_r;/a\
integer word;\
initial begin\
  for (word = 0; word < 2**P_ADDR_WIDTH; word = word + 1) memory[word] = 0;\
  dr_r = 0;\
end' "$one_port" > "$build/sram_1p_core.v"
sed '/reg \[P_DATA_WIDTH-1:0\] *dr_b_r;/a\
integer word;\
initial begin\
  for (word = 0; word < P_ADDR_COUNT; word = word + 1) mem_arr[word] = 0;\
  dr_a_r = 0;\
  dr_b_r = 0;\
end' "$two_port" > "$build/sram_2p_core.v"
grep -q "memory\[word\] = 0" "$build/sram_1p_core.v" && grep -q "mem_arr\[word\] = 0" "$build/sram_2p_core.v" \
  || fail "SRAM models not as expected"

# The PHY is held still (every output low) and the bond pads have no model
cat > "$build/extra_cells.v" <<'EOF'
// Generated by scripts/capture_sim.sh
`timescale 1ns/10ps
module serdes_phy (
  output wire [9:0] rx_data,
  output wire rx_clk,
  input wire [9:0] tx_data,
  input wire tx_clk,
  input wire rate_sel,
  input wire tx_enable,
  input wire rx_enable,
  input wire loopback,
  output wire pll_lock,
  output wire cdr_lock,
  output wire rx_los,
  inout wire txp,
  inout wire txn,
  inout wire rxp,
  inout wire rxn,
  inout wire [1:0] avdd,
  inout wire [1:0] avss
);
  assign rx_data = 10'd0;
  assign rx_clk = 1'b0;
  assign pll_lock = 1'b0;
  assign cdr_lock = 1'b0;
  assign rx_los = 1'b0;
endmodule
module bondpad_70x70 (inout wire pad);
endmodule
EOF

# SDF for Icarus
# Its reader takes no COND, so the conditional copies of each path go, and the plain
# path of the pin pair stays. It runs no timing checks, so those go too. A macro's
# output bus has one path in the kit's model, which takes the earliest and latest
# values over the bus bits. Cells move into their groups, and a wire that enters a
# group starts at the group's port (Icarus annotates no wire across a module port).
# Wires on the package side of the pads and on the PHY's analog pins go, because
# Icarus cannot annotate an inout port (their delays are below 1 ps).
filter_sdf() {
  awk -v groups="$build/groups.txt" -v drivers="$build/drivers.txt" -v dropped="$2" '
    BEGIN {
      while ((getline line < groups) > 0) {
        split(line, field, " ")
        group[field[1]] = field[2]
      }
      while ((getline line < drivers) > 0) {
        split(line, field, " ")
        net[field[1]] = field[2]
      }
    }
    function depth(text,   opened, closed) {
      opened = gsub(/\(/, "(", text)
      closed = gsub(/\)/, ")", text)
      return opened - closed
    }
    function owner(path,   instance) {
      instance = path
      sub(/\/[^\/]*$/, "", instance)
      return instance in group ? group[instance] : ""
    }
    function flush(   position, key) {
      for (position = 1; position <= merged; position++) {
        key = order[position]
        printf "    (IOPATH %s (%.4f::%.4f) (%.4f::%.4f))\n", key, rise_low[key], rise_high[key],
          fall_low[key], fall_high[key]
      }
      merged = 0
      split("", rise_low)
    }
    dropping > 0 { dropping += depth($0); next }
    /^ *\((COND|TIMINGCHECK)/ { dropping = depth($0); next }
    $1 == "(IOPATH" && $3 ~ /\[[0-9]+\]$/ {
      key = $2 " " $3
      sub(/\[[0-9]+\]$/, "", key)
      split($4, rise, /[(:)]+/)
      split($5, fall, /[(:)]+/)
      if (!(key in rise_low)) {
        order[++merged] = key
        rise_low[key] = rise[2]; rise_high[key] = rise[3]
        fall_low[key] = fall[2]; fall_high[key] = fall[3]
      }
      if (rise[2] < rise_low[key]) rise_low[key] = rise[2]
      if (rise[3] > rise_high[key]) rise_high[key] = rise[3]
      if (fall[2] < fall_low[key]) fall_low[key] = fall[2]
      if (fall[3] > fall_high[key]) fall_high[key] = fall[3]
      next
    }
    merged > 0 { flush() }
    $1 == "(INTERCONNECT" {
      delays = $0
      sub(/^ *\(INTERCONNECT [^ ]+ [^ ]+ /, "", delays)
      package = "/(pad|padres|rxp|rxn|txp|txn|avdd\\[[01]\\]|avss\\[[01]\\])( |$)"
      if ($2 !~ /\// || $3 !~ /\// || ($2 " " $3) ~ package) {
        split($4, value, /[(:)]+/)
        if (value[3] + 0 > largest) largest = value[3] + 0
        removed++
        next
      }
      source = owner($2)
      target = owner($3)
      if (source != target || target == "") {
        if (!($2 in net)) {
          print "no net for " $2 > "/dev/stderr"
          exit 1
        }
      }
      if (target == "") {
        print "    (INTERCONNECT " (source == "" ? $2 : source "/" net[$2]) " " $3 " " delays
      } else {
        start = source == target ? $2 : net[$2]
        wires[target] = wires[target] "    (INTERCONNECT " start " " $3 " " delays "\n"
      }
      next
    }
    $1 == "(INSTANCE)" { top = 1 }
    $1 == "(INSTANCE" {
      instance = $2
      sub(/\)$/, "", instance)
      if (instance in group) {
        $0 = "  (INSTANCE " group[instance] "/" instance ")"
      }
    }
    { print }
    top && $0 == " )" {
      for (target in wires) {
        printf " (CELL\n  (CELLTYPE \"%s\")\n  (INSTANCE %s)\n  (DELAY\n   (ABSOLUTE\n%s   )\n  )\n )\n",
          target, target, wires[target]
      }
      top = 0
    }
    END { printf "%d wires removed, largest %.4f ns\n", removed, largest > dropped }
  ' "$1"
}

# Reference without delays
# Every cell and wire is left at zero delay except the flops, whose outputs change
# 0.1 ns after their clock. Otherwise a flop at the end of a longer chain of
# zero-delay clock buffers would take the value that its neighbour has just launched.
awk -v groups="$build/groups.txt" '
  BEGIN {
    while ((getline line < groups) > 0) {
      split(line, field, " ")
      group[field[1]] = field[2] "/"
    }
    print "(DELAYFILE\n (SDFVERSION \"3.0\")\n (DESIGN \"amaryllis_chip\")\n (DIVIDER /)\n (TIMESCALE 1ns)"
  }
  /CELLTYPE "sg13g2_(s)?dfrbpq_1"/ { cell = $0 }
  cell != "" && $1 == "(INSTANCE" {
    instance = $2
    sub(/\)$/, "", instance)
    print " (CELL\n" cell "\n  (INSTANCE " group[instance] instance ")\n  (DELAY\n   (ABSOLUTE"
    print "    (IOPATH CLK Q (0.1::0.1) (0.1::0.1))\n   )\n  )\n )"
    cell = ""
  }
  END { print ")" }' "$build/$(echo "$corners" | awk '{ print $1 }')/amaryllis.sdf" > "$build/reference.sdf"

# Build and run one simulation; the SDF decides the delays, and min or max the corner
simulate() {
  local folder=$build/$1 sdf=$2 selection=$3
  shift 3
  local run_start
  run_start=$(date +%s)
  mkdir -p "$folder"
  rm -f "$folder/unload.txt" "$folder/sim.log" "$folder/build.failed"
  # shellcheck disable=SC2086
  iverilog -g2012 -gspecify -ginterconnect -T "$selection" -DSDF_FILE="\"$sdf\"" -I "$build" \
    -s capture_tb -o "$folder/capture.vvp" "$@" tests/capture_tb.sv "$netlist" "$build/cells.v" \
    "$primitives" "$pads" $macros "$build/sram_1p_core.v" "$build/sram_2p_core.v" "$build/extra_cells.v" \
    > "$folder/build.log" 2>&1 || { touch "$folder/build.failed"; return 1; }
  (cd "$folder" && vvp -n capture.vvp -sdf-warn "+lengths=$build/lengths.hex" "+seed=$seed" \
    "+ones=$build/ones.txt" "+crossings=$build/crossing_positions.txt" "+dump=$folder/unload.txt" \
    "+candidates=$build/candidates.txt" "+chosen=$build/candidates.txt" ${search:+"+search=$search"}) \
    > "$folder/sim.log" 2>&1
  echo "$(( $(date +%s) - run_start ))" > "$folder/seconds"
}

# Lines of a run that name a flop by its chain position
name_flops() {
  awk 'NR == FNR { for (field = 3; field <= NF; field++) name[$1 " " field - 3] = $field; next }
       /^(mismatch|unknown):/ { print $0 "  " name[$5 " " $7]; next }
       { print }' "$build/chains.txt" -
}

# Candidate search
# Random patterns seldom enable a pointer update, so candidates from the seeded
# generator are tried on the reference first, all flops loaded at once through
# forced scan inputs (1024 positions a chain, as in the testbench).
awk -v force="$build/scan_force.svh" -v observe="$build/scan_observe.svh" '
  FILENAME == ARGV[1] { plain[$2] = $1; next }
  FILENAME == ARGV[2] { group[$1] = $2 "."; next }
  {
    for (field = 3; field <= NF; field++) {
      name = $field in plain ? plain[$field] : $field
      path = "u_chip." group[name] name
      bit = $1 * 1024 + field - 3
      print "    force " path ".SCD = forced_bits[" bit "];" > force
      print "  assign captured_bits[" bit "] = " path ".Q;" > observe
    }
  }' "$build/$(echo "$corners" | awk '{ print $1 }')/names.txt" "$build/groups.txt" "$build/chains.txt"
rm -f "$build/candidates.txt"
search=$candidates simulate search "$build/reference.sdf" min -DSCAN_ACCESS
[ -f "$build/search/build.failed" ] && { grep -m 20 -v "Timing checks" "$build/search/build.log"; \
  fail "Icarus could not build the search, see $build/search/build.log"; }
grep "^search:" "$build/search/sim.log" | tail -n 1
[ -s "$build/candidates.txt" ] || fail "the search found no candidate, see $build/search/sim.log"
echo "patterns from candidates $(tr '\n' ' ' < "$build/candidates.txt")($(cat "$build/search/seconds") s)"

# Runs, side by side
search=""
runs="reference"
simulate reference "$build/reference.sdf" min &
for corner in $corners; do
  sdf=$build/$corner/capture.sdf
  if [ -n "$replacement" ]; then
    sdf=$replacement
  else
    filter_sdf "$build/$corner/amaryllis.sdf" "$build/$corner/removed.txt" > "$sdf" \
      || fail "SDF of the $corner corner not converted"
    echo "$corner: package-side and analog $(cat "$build/$corner/removed.txt")"
  fi
  [ "$corner" = slow ] && selection=max || selection=min
  echo "$corner: $selection delays of $sdf"
  simulate "$corner/run" "$sdf" "$selection" &
  runs="$runs $corner/run"
done
wait
for run in $runs; do
  if [ -f "$build/$run/build.failed" ]; then
    grep -m 20 -v "Timing checks are not supported" "$build/$run/build.log"
    fail "Icarus could not build $run, see $build/$run/build.log"
  fi
done

# Reference, and the crossings that it exercises at capture
awk 'NR == FNR { source[NR - 1] = $1; stage[NR - 1] = $2; next }
     /^crossing/ { sub(":", "", $2); print "  " $0 "  " source[$2] " > " stage[$2] }' \
  "$build/crossings.txt" "$build/reference/sim.log" > "$build/crossing_report.txt"
grep -e "flops in" -e "unknown bits" -e "^unknown:" "$build/reference/sim.log" | name_flops
awk '$6 + 0 == 0' "$build/crossing_report.txt"
grep -q "^CAPTURE PASS" "$build/reference/sim.log" || fail "reference run failed, see $build/reference/sim.log"
reference_settle=$(awk '/scan outputs settle/ { print $4 }' "$build/reference/sim.log")
echo "reference: no delays, outputs settle $reference_settle ns, $(cat "$build/reference/seconds") s," \
  "every crossing's source changed at capture in some pattern (list in $build/crossing_report.txt)"

# Delayed runs against the reference
failed=0
for corner in $corners; do
  log=$build/$corner/run/sim.log
  # The kit's SRAM model has one path for a whole output bus, so Icarus reports
  # ("sorry: multi-bit module path delays") that it uses one delay for every bit,
  # which is the merged value of the SDF.
  sdf_notes=$(grep -c -e "^SDF WARNING" -e "^SDF ERROR" -e "^Error:" -e "VPI error" "$log")
  notices=$(grep -c -i -F -e "timing violation" -e '$setup' -e '$hold' -e '$recrem' -e '$width' "$log")
  grep -m 10 -e "^SDF WARNING" -e "^SDF ERROR" -e "^Error:" -e "VPI error" "$log"
  grep -e "^unknown:" "$log" | name_flops
  unknown=$(awk '/unknown bits/ { print $1 }' "$log")
  mismatches=$(awk '
    NR == FNR { expected[$1 " " $2] = $3; next }
    {
      reference = expected[$1 " " $2]
      if (length($3) != length(reference)) { count += length($3) + 1; next }
      for (position = 1; position <= length($3); position++) {
        if (substr($3, position, 1) != substr(reference, position, 1)) {
          if (count < 20) {
            printf "mismatch: pattern %s chain %s position %d is %s, expected %s\n", $1, $2, position - 1,
              substr($3, position, 1), substr(reference, position, 1) > "/dev/stderr"
          }
          count++
        }
      }
    }
    END { print count + 0 }' "$build/reference/unload.txt" "$build/$corner/run/unload.txt" \
    2> "$build/$corner/mismatches.txt")
  name_flops < "$build/$corner/mismatches.txt"
  bits=$(awk '/bits unloaded/ { print $(NF - 2) }' "$log")
  settle=$(awk '/scan outputs settle/ { print $4 }' "$log")
  echo "$corner: ${bits:-no} bits compared, ${mismatches:-?} mismatches, ${unknown:-?} unknown," \
    "$sdf_notes SDF warnings, $notices timing notices, outputs settle ${settle:-?} ns," \
    "$(cat "$build/$corner/run/seconds") s"
  # A run whose outputs settle no later than the reference's has no delays in use
  delayed=$(awk -v run="${settle:-0}" -v reference="${reference_settle:-0}" 'BEGIN { print (run > reference) }')
  if ! grep -q "^CAPTURE PASS" "$log" || [ "${mismatches:-1}" != 0 ] || [ "$sdf_notes" -ne 0 ] \
    || [ "$notices" -ne 0 ] || [ "$delayed" != 1 ]; then
    echo "$corner: FAIL"
    failed=1
  fi
done

# Icarus compiles the $setuphold checks of the kit's cells without running them
timing_checks=$(grep -c "Timing checks are not supported" "$build/reference/build.log")
echo "timing checks: not run, Icarus ignores the $timing_checks checks of the cell and SRAM models"
echo "run time $(( $(date +%s) - start )) s"
[ $failed -eq 0 ] || fail "capture with delays differs from the reference"
echo "CAPTURE SIM PASS"
