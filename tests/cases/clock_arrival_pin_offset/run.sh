#!/bin/sh
set -eu

repo=$(cd "$(dirname "$0")/../../.." && pwd)
fixture="$repo/tests/cases/flat_hierarchy_design"
: "${FLOW_HOME:?FLOW_HOME must name the flow scripts and the kit}"
sta=${STA:-sta}
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

# TOP VARIANTS
# In the fixture the top's two registers take their clock straight from the port, some 80 ps ahead of the
# copies' flops. Every variant here puts them behind six buffers, as deep as the partition's own tree, so that
# all registers lie near L and the 30 ps window passes. The copies that a variant names then take their clk
# pin from DELAY more buffers, and the rest from the port. Only the FF parasitics are written.

# spef_net NET DRIVER LOAD... writes a net of 20 ohm branches and 0.5 fF nodes, driven by a port or a cell pin
spef_net() {
  net=$1 driver=$2
  shift 2
  printf '*D_NET %s 0.%04d\n*CONN\n' "$net" $((5 * ($# + 1)))
  case $driver in
    *:*) echo "*I $driver O" ;;
    *) echo "*P $driver I" ;;
  esac
  for load in "$@"; do
    echo "*I $load I"
  done
  echo "*CAP"
  echo "1 $driver 0.0005"
  node=1
  for load in "$@"; do
    node=$((node + 1))
    echo "$node $load 0.0005"
  done
  echo "*RES"
  node=0
  for load in "$@"; do
    node=$((node + 1))
    echo "$node $driver $load 20"
  done
  printf '*END\n\n'
}

# chain NAME CELL FROM TO LENGTH adds LENGTH buffers from net FROM to net TO, with the nets between them
chain() {
  name=$1 cell=$2 from=$3 to=$4 length=$5
  step=1
  while [ "$step" -le "$length" ]; do
    out=${to}_$step
    [ "$step" -lt "$length" ] || out=$to
    echo "  wire $out;" >> "$work/wires.v"
    printf '  %s %s_%d (.A(%s),\n    .Y(%s));\n' "$cell" "$name" "$step" "$from" "$out" >> "$work/cells.v"
    [ "$step" -eq "$length" ] || spef_net "$out" "${name}_$step:Y" "${name}_$((step + 1)):A" >> "$work/nets.spef"
    from=$out
    step=$((step + 1))
  done
}

# variant NAME CELL DELAY COPY... writes the top's netlist and FF parasitics under $scratch/NAME/moab_pbuf
variant() {
  work="$scratch/$1"
  top="$work/moab_pbuf"
  late_cell=$2 delay=$3 top_length=${TOP_LENGTH:-6}
  shift 3
  mkdir -p "$top/layout" "$top/parasitics"
  : > "$work/wires.v"
  : > "$work/cells.v"
  : > "$work/nets.spef"
  printf 's/u_spine (.CLK(clk)/u_spine (.CLK(clk_top)/\ns/u_return (.CLK(clk)/u_return (.CLK(clk_top)/\n' \
    > "$work/edits.sed"
  on_port="u_top_delay_1:A"
  late=""
  for copy in u_part_0 u_part_1 u_part_2 u_part_3 u_part_4 u_part_5 u_part_6 u_part_7; do
    case " $* " in
      *" $copy "*)
        echo "s/$copy (.clk(clk)/$copy (.clk(clk_late)/" >> "$work/edits.sed"
        late="$late $copy:clk" ;;
      *) on_port="$on_port $copy:clk" ;;
    esac
  done

  chain u_top_delay BUFx2_ASAP7_75t_R clk clk_top "$top_length"
  if [ "$delay" -gt 0 ]; then
    on_port="$on_port u_late_delay_1:A"
    chain u_late_delay "$late_cell" clk clk_late "$delay"
  fi
  sed -f "$work/edits.sed" -e "/wire link_8;/r $work/wires.v" -e '/^endmodule/d' \
    "$fixture/levels/moab_pbuf/layout/final.v" > "$top/layout/final.v"
  cat "$work/cells.v" >> "$top/layout/final.v"
  echo "endmodule" >> "$top/layout/final.v"

  awk '/^\*D_NET clk /{skip=1} !skip{print} skip && /^\*END/{skip=0}' \
    "$fixture/levels/moab_pbuf/parasitics/FF.spef" > "$top/parasitics/FF.spef"
  spef_net clk clk $on_port >> "$top/parasitics/FF.spef"
  cat "$work/nets.spef" >> "$top/parasitics/FF.spef"
  spef_net clk_top "u_top_delay_$top_length:Y" u_spine:CLK u_return:CLK >> "$top/parasitics/FF.spef"
  [ "$delay" -eq 0 ] || spef_net clk_late "u_late_delay_$delay:Y" $late >> "$top/parasitics/FF.spef"
}

# check NAME runs the clock arrival script on a variant and leaves its exit status in $status
check() {
  status=0
  TOP_RUN="$scratch/$1/moab_pbuf" PARTITION_RUN="$fixture/levels/pbuf_partition" \
    MODE=func CORNER=FF SDC="$fixture/func.sdc" WORK="$scratch/$1/session" \
    "$sta" -no_init -exit "$repo/scripts/clock_arrival.tcl" > "$scratch/$1.log" 2>&1 || status=$?
  echo "== $1"
  grep -E '^(pass|FAIL|cannot run)' "$scratch/$1.log"
}

# BALANCED
# Every register near L and every pin on its target: each check passes.
variant balanced - 0
check balanced
[ "$status" -eq 0 ]
[ "$(grep -c '^FAIL' "$scratch/balanced.log")" -eq 0 ]

# ONE PIN LATE
# u_part_0 leads its row, so no lane captures behind it. Two buffers put its pin beyond the pin bound and
# its flops still within the window.
variant pin_late BUFx2_ASAP7_75t_R 2 u_part_0
check pin_late
[ "$status" -eq 1 ]
[ "$(grep -c '^FAIL' "$scratch/pin_late.log")" -eq 1 ]
grep -q '^FAIL  u_part_0         pin bound  off by  +[12][0-9]\.[0-9] ps  within 15 ps$' "$scratch/pin_late.log"
grep -q '^pass  u_part_0         clk pin .* off by  +[12][0-9]\.[0-9] ps$' "$scratch/pin_late.log"
grep -q '^pass  u_part_0         clk         2 registers ' "$scratch/pin_late.log"
grep -q '^func	FF	u_part_0	.*	30	pass	15	fail$' "$scratch/pin_late/session/partition_clock_pins.tsv"

# CAPTURE LATE ON A LANE
# The copies behind u_part_4 in its row share one slow buffer, and the top's registers take two more, which
# keeps L between the rows. u_part_5 captures the lane from u_part_4 more than the budget's 20 ps late, and the
# pins of the late copies lie beyond the pin bound as well, since a pin bound of 15 ps each way admits a pair
# difference of up to 30 ps only at the very edges.
TOP_LENGTH=8 variant pair_late HB1xp67_ASAP7_75t_SL 1 u_part_5 u_part_6 u_part_7
check pair_late
[ "$status" -eq 1 ]
grep -q '^FAIL  u_part_5            1 lanes from u_part_4  clk pin later by  +2[0-9]\.[0-9] ps  at most 20 ps$' "$scratch/pair_late.log"
grep -q '^pass  u_part_6            1 lanes from u_part_5  clk pin later by ' "$scratch/pair_late.log"
grep -q '^func	FF	u_part_4	u_part_5	1	.*	20	fail$' "$scratch/pair_late/session/partition_clock_pairs.tsv"
echo "clock_arrival_pin_offset: the pin and lane bounds failed as they must"
