#!/usr/bin/env bash
set -u -o pipefail
cd "$(dirname "$0")/.."

fail() {
    echo "rate-probe: FAIL $*"
    exit 1
}

usage() {
    echo "usage: scripts/rate_probe.sh [-s SEEDS] [PATCH ...]"
    echo "  SEEDS is one seed, a range (1-10) or a list (1,4,7); patches apply in the order given"
    exit 2
}

seeds=1
while getopts "s:h" option; do
    case $option in
        s) seeds=$OPTARG ;;
        *) usage ;;
    esac
done
shift $((OPTIND - 1))
patches=()
for patch_file in "$@"; do
    [ -f "$patch_file" ] || fail "no patch $patch_file"
    patches+=("$(realpath "$patch_file")")
done

case $seeds in
    *-*) seed_list=$(seq "${seeds%-*}" "${seeds#*-}") ;;
    *) seed_list=${seeds//,/ } ;;
esac
for seed in $seed_list; do
    [[ $seed =~ ^[0-9]+$ ]] || fail "bad seed list $seeds"
done

for tool in verilator make g++ python3 git awk timeout realpath; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done

name=frozen
for patch_file in "${patches[@]}"; do
    name=$(basename "$patch_file" .patch)
done
out=build/rate_probe/$name
rm -rf "$out"
mkdir -p "$out" || fail "cannot make $out"
out=$(cd "$out" && pwd -P)

# SOURCES
rtl_files=$(python3 -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["files"] if not f.startswith("macros/")))') \
    || fail "cannot read the file list in design.json"
[ -n "$rtl_files" ] || fail "design.json lists no files"
bench_files="tb/cwe_ref_model.sv tb/cwe_subordinate_memory.sv tb/teasel_cwe_tb.sv"
for file in $rtl_files macros/*.sv $bench_files scripts/rate_probe.sv; do
    [ -f "$file" ] || fail "missing $file"
done

# A patched run works on a copy of rtl/, so the checkout is never touched. The
# patches also carry document hunks, which are left out. The ceiling keeps git
# from taking the build cache for part of a repository.
source_root=.
if [ ${#patches[@]} -gt 0 ]; then
    source_root=$out/source
    mkdir -p "$source_root"
    cp --parents $rtl_files "$source_root"/ || fail "cannot copy the RTL"
    for patch_file in "${patches[@]}"; do
        changed=$(cd "$source_root" && GIT_CEILING_DIRECTORIES=$out git apply --numstat --include='rtl/*' "$patch_file")
        [ -n "$changed" ] || fail "patch $patch_file changes no file under rtl/"
        (cd "$source_root" && GIT_CEILING_DIRECTORIES=$out git apply -p1 --include='rtl/*' "$patch_file") \
            >> "$out/patch.log" 2>&1 || fail "patch $patch_file does not apply (see $out/patch.log)"
    done
fi
sources=""
for file in $rtl_files; do
    sources="$sources $source_root/$file"
done

# The wrapper instantiates the kit's clock gate, which gets this behavioural
# model. The latch is open while the clock is low.
cat > "$out/icg_model.sv" << 'EOF'
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
  logic enable_latch;
  always_latch
    if (!CLK)
      enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
EOF

# BUILD
# The bench draws all its traffic from one random stream, and another Verilator
# release orders the draws differently, so the figures are comparable only
# between runs of one release.
echo "rate-probe: $(verilator --version)"
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$out/obj" --cc --main --exe \
    --prefix Vbench --top-module teasel_cwe_tb -o bench --x-initial unique --x-assign unique \
    -Itb -I"$source_root/rtl" -I. "$out/icg_model.sv" macros/*.sv $sources $bench_files scripts/rate_probe.sv \
    > "$out/build.log" 2>&1 || fail "verilator failed (see $out/build.log)"
make -C "$out/obj" -f Vbench.mk -j 4 OPT_FAST=-O1 >> "$out/build.log" 2>&1 \
    || fail "compile failed (see $out/build.log)"

# RUNS
# +seed gives the bench its traffic, and +verilator+seed the unknown initial values.
failed=0
for seed in $seed_list; do
    log=$out/seed_$seed.log
    timeout 600 "$out/obj/bench" +verilator+seed+$seed +seed=$seed +test=workload +period_ns=0.941 > "$log" 2>&1
    status=$?
    bench_rate=$(awk '$1 == "FIGURE" && $2 == "cycles_per_op" { print $3 }' "$log")
    bench_operations=$(awk '$1 == "FIGURE" && $2 == "operations" { print $3 }' "$log")
    probe_rate=$(awk '$1 == "PROBE" && $2 == "cycles_per_op" { print $3 }' "$log")
    probe_operations=$(awk '$1 == "PROBE" && $2 == "RESULT" { print $5 }' "$log")
    bench_beyond=$(awk '$1 == "FIGURE" && $2 == "round_trips_beyond_bound" { print $3 }' "$log")
    bench_longest=$(awk '$1 == "FIGURE" && $2 == "round_trip_max_cycles" { print $3 }' "$log")
    probe_trips=$(awk '$1 == "PROBE" && $2 == "round_trips_beyond_bound" { print $3, $5 }' "$log")
    probe_stalls=$(awk '$1 == "PROBE" && $2 == "header_stall_cycles" { print $3 }' "$log")
    listed_stalls=$(awk '$1 == "PROBE" && $2 == "STALL" { sum += $8 } END { print sum + 0 }' "$log")
    problem=""
    if [ $status -ne 0 ]; then
        problem="bench exited with $status"
    elif ! grep -q '^BENCH PASS' "$log"; then
        problem="no BENCH PASS"
    elif ! grep -q '^PROBE RESULT PASS' "$log"; then
        problem="probe found inconsistent records"
    elif [ -z "$probe_rate" ] || [ "$probe_rate" != "$bench_rate" ]; then
        problem="probe reads ${probe_rate:-no} cycles per operation, bench $bench_rate"
    elif [ "$probe_operations" != "$bench_operations" ]; then
        problem="probe counts $probe_operations operations, bench $bench_operations"
    elif [ "$probe_trips" != "$bench_beyond $bench_longest" ]; then
        problem="probe reads round trips beyond the bound and longest as $probe_trips, bench $bench_beyond $bench_longest"
    elif [ "$probe_stalls" != "$listed_stalls" ]; then
        problem="probe counts $probe_stalls stall cycles but lists $listed_stalls"
    fi
    if [ -n "$problem" ]; then
        echo "rate-probe: seed $seed: $problem (see $log)"
        grep '^PROBE CHECK FAIL' "$log" | head -5
        failed=1
    fi
done
[ $failed -eq 0 ] || fail "$name"

# SUMMARY
for seed in $seed_list; do
    echo "== $name seed $seed"
    grep -E '^(FIGURE cycles_per_op|PROBE)' "$out/seed_$seed.log" | grep -v -E '^PROBE (OVER|STALL)'
done
echo "== $name by seed"
echo "seed cycles_per_op stall_cycles stalled_headers over_256 stalling at_255_256 nowrite_lives write_lives rready_low r_within_2"
for seed in $seed_list; do
    awk -v seed="$seed" '
        $1 == "FIGURE" && $2 == "cycles_per_op" { rate = $3 }
        $1 == "PROBE" && $2 == "header_stall_cycles" { stalls = $3 }
        $1 == "PROBE" && $2 == "stalled_headers" { headers = $3; stalling = $7 }
        $1 == "PROBE" && $2 == "LIFE" && $3 != "kind" { over += $8; near += $7; lives[$3] = $5 "-" $6 }
        $1 == "PROBE" && $2 == "rready_low_cycles" { low = $3 }
        $1 == "PROBE" && $2 == "r_arrivals_within_2" { bunched = $3 }
        END { print seed, rate, stalls, headers, over, stalling, near, lives["nowrite"], lives["write"], low, bunched }
    ' "$out/seed_$seed.log"
done | tee "$out/by_seed.txt"
awk '{ runs++; rate += $2; stalls += $3; headers += $4; over += $5; stalling += $6; near += $7 }
    END { printf "mean %.4f %.1f %.1f %.1f %.1f %.1f over %d runs\n", rate / runs, stalls / runs, headers / runs,
        over / runs, stalling / runs, near / runs, runs }
' "$out/by_seed.txt"
echo "== $name summed over seeds $seeds"
for seed in $seed_list; do
    cat "$out/seed_$seed.log"
done | awk '
    $1 != "PROBE" { next }
    $2 == "LIVES" && $3 != "kind" { for (i = 4; i <= NF; i++) lives[$3, i] += $i; width = NF }
    $2 == "STEP" && $3 != "kind" { key = $3 " " $4 " " $5; if (!(key in steps)) order[++count] = key
        steps[key] = 1; over_ops[key] += $6; over_cycles[key] += $7; all_ops[key] += $8; all_cycles[key] += $9 }
    $2 == "CAUSE" && $3 != "name" { if (!($3 in causes)) names[++cause_count] = $3
        causes[$3] = 1; cause_over_ops[$3] += $4; cause_over[$3] += $5; cause_all_ops[$3] += $6; cause_all[$3] += $7 }
    END {
        print "lives   <250  250  251  252  253  254  255  256  257  258  259  260 >260"
        for (k = 0; k < 2; k++) {
            kind = k ? "write" : "nowrite"
            line = sprintf("%-7s", kind)
            for (i = 4; i <= width; i++) line = line sprintf(" %4d", lives[kind, i])
            print line
        }
        print "kind    step       budget over_ops cycles all_ops cycles"
        for (i = 1; i <= count; i++) {
            key = order[i]; split(key, part, " ")
            printf "%-7s %-10s %6s %8d %6d %7d %6d\n", part[1], part[2], part[3], over_ops[key], over_cycles[key],
                all_ops[key], all_cycles[key]
        }
        print "cause                  over_ops cycles all_ops cycles"
        for (i = 1; i <= cause_count; i++) {
            c = names[i]
            printf "%-22s %8d %6d %7d %6d\n", c, cause_over_ops[c], cause_over[c], cause_all_ops[c], cause_all[c]
        }
    }
'
echo "rate-probe: PASS $name (logs in $out)"
