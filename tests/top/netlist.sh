#!/bin/bash
# Runs top_smoke on the synthesized netlist of the whole design: netlist.sh [synth|build|run|all]
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=$(realpath -m "${OUT:-$root/build/netlist}")
stage=${1:-all}
export TMPDIR=/tmp

fail() {
    echo "FAIL $*"
    echo "0 passed, 1 failed"
    exit 1
}

need() {
    command -v "$1" > /dev/null || fail "$1 is not on PATH"
}

# RTL can name a copy of rtl/ to synthesize instead of the tree itself. The
# copy is taken first, because other units change under us.
synth() {
    need yosys
    local snap=$out/snap
    rm -rf "$snap" "$out/qlb_top_netlist.v" "$out/qlb_top.json"
    mkdir -p "$snap"
    cp -r "${RTL:-$root/rtl}" "$snap/rtl" || fail "cannot copy the RTL"
    cp "$root/flow/ecp5_blackbox.sv" "$snap/"
    {
        date -u +%H:%M:%SZ
        git -C "$root" rev-parse HEAD
        git -C "$root" status --short rtl
    } > "$snap/source.txt"

    # the order of the top Makefile, the package first
    {
        echo "$snap/rtl/common/qlb_pkg.sv"
        find "$snap/rtl" -mindepth 2 -maxdepth 2 -name '*.sv' ! -path "$snap/rtl/common/qlb_pkg.sv" | LC_ALL=C sort
    } > "$snap/files.f"

    local start=$SECONDS
    yosys -q -l "$out/yosys.log" -p "
        read_slang $snap/ecp5_blackbox.sv -f $snap/files.f --top qlb_top -D SYNTHESIS --empty-blackboxes
        synth_ecp5 -top qlb_top -nowidelut -json $out/qlb_top.json
        tee -o $out/utilization.txt stat
        write_verilog -noattr $out/qlb_top_netlist.v" > "$out/yosys.out" 2>&1 \
        || { tail -20 "$out/yosys.out"; fail "synthesis failed"; }
    echo "synthesis $((SECONDS - start)) s"
}

# Our own cells come first, so that their DP16KD and TRELLIS_IO replace those
# of the shipped models. Verilator keeps the first declaration of a module.
build() {
    need verilator
    need yosys-config
    local cells
    cells=$(yosys-config --datdir)/ecp5
    [ -s "$out/qlb_top_netlist.v" ] || fail "netlist $out/qlb_top_netlist.v is missing"
    [ -f "$out/snap/rtl/common/qlb_pkg.sv" ] || fail "package of the synthesized RTL is missing"
    [ -f "$cells/cells_sim.v" ] || fail "cell models $cells/cells_sim.v are missing"

    make -s -C "$root/model" O="$out/model" "$out/model/libqlbmodel.a" > "$out/model.log" 2>&1 \
        || { tail -20 "$out/model.log"; fail "model library did not build"; }

    # The bench imports the package. NO_INCLUDES leaves out the Diamond
    # wrappers, which the shipped models include twice and the netlist never uses.
    printf '%s\n' "$out/snap/rtl/common/qlb_pkg.sv" "+incdir+$cells" "+define+NO_INCLUDES" \
        "$here/netlist_cells.sv" "$cells/cells_sim.v" "$out/qlb_top_netlist.v" > "$out/netlist.f"

    # The generated code holds single functions of over a megabyte, on which
    # gcc spends more than half an hour at -O2, so the default is -O0
    local start=$SECONDS
    rm -rf "$out/obj"
    (cd "$root" && verilator --binary --timing -j 4 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
        -Wno-MULTIDRIVEN -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-PINMISSING -DNETLIST \
        -O2 --x-assign unique --x-initial unique \
        -f "$out/netlist.f" tb/models/EHXPLLL.v tb/models/zbt_sram.sv tb/models/mdio_phy.sv \
        tb/tb_rgmii_rx.sv tb/tb_rgmii_tx.sv tb/tb_qspi.sv tb/tb_sram_link.sv tb/tb_top.sv \
        "$root/tb/dpi/tb_dpi.cpp" \
        --top-module tb_top -Mdir "$out/obj" \
        -CFLAGS "-std=c++17 ${CXX_OPT:--O0} -I$root/model" \
        -LDFLAGS "$out/model/libqlbmodel.a") > "$out/verilator.log" 2>&1 \
        || { tail -40 "$out/verilator.log"; fail "the netlist bench did not build"; }

    # Only our own DP16KD and TRELLIS_IO may replace a shipped model
    if grep '^%Warning-MODDUP' "$out/verilator.log" | grep -v "'DP16KD'\|'TRELLIS_IO'" | grep -q .; then
        grep '^%Warning-MODDUP' "$out/verilator.log" | grep -v "'DP16KD'\|'TRELLIS_IO'"
        fail "a cell model is declared twice"
    fi
    echo "bench build $((SECONDS - start)) s"
}

run() {
    local bin=$out/obj/Vtb_top
    local log=$out/top_smoke.log
    [ -x "$bin" ] || fail "netlist bench $bin is missing"

    local start=$SECONDS
    (cd "$root" && timeout "${LIMIT:-1800}" "$bin" +scn=tests/cases/top_smoke.scn +settle=20000) > "$log" 2>&1
    local status=$?
    echo "top_smoke on the netlist $((SECONDS - start)) s, exit $status"
    grep -h '^FAIL' "$log" | head -n 5

    local line passed failed
    line=$(tail -n 1 "$log")
    passed=$(echo "$line" | sed -n 's/.* \([0-9]*\) passed, \([0-9]*\) failed$/\1/p')
    failed=$(echo "$line" | sed -n 's/.* \([0-9]*\) passed, \([0-9]*\) failed$/\2/p')
    if [ -z "$passed" ]; then
        [ "$status" = 124 ] && fail "time limit of ${LIMIT:-1800} s" || fail "no tally, exit $status"
    fi
    [ "$status" -ne 0 ] && [ "$failed" = 0 ] && failed=1
    echo "$passed passed, $failed failed"
    [ "$failed" -eq 0 ]
}

mkdir -p "$out"
case "$stage" in
    synth) synth ;;
    build) build ;;
    run)   run ;;
    all)   synth && build && run ;;
    *)     fail "unknown stage $stage" ;;
esac
