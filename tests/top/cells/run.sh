#!/bin/bash
# Netlists of small units against their RTL, through the cell models: run.sh [unit ...]
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
export TMPDIR=/tmp

# OUT, RTL and CELLS can name another build folder, copy of rtl/ or cell model file
out=${OUT:-$root/build/cells}
rtl=${RTL:-$root/rtl}
cells_model=${CELLS:-$here/../netlist_cells.sv}

all_units="ram_512x36 ram_1024x18 ram_2048x9 ram_4096x4 ram_512x36_be ram_1024x18_be
    ram_512x36_one ram_1024x18_one ram_4096x8_reset table_bank fifo rx_port tx_port parser"
units=${*:-$all_units}

for tool in yosys yosys-config verilator; do
    if ! command -v "$tool" > /dev/null; then
        echo "FAIL $tool is not on PATH"
        echo "0 passed, 1 failed"
        exit 1
    fi
done
shipped=$(yosys-config --datdir)/ecp5
if [ ! -f "$shipped/cells_sim.v" ] || [ ! -f "$cells_model" ]; then
    echo "FAIL cell models missing"
    echo "0 passed, 1 failed"
    exit 1
fi

common="$rtl/common/qlb_pkg.sv $(ls "$rtl"/common/*.sv | grep -v qlb_pkg.sv | tr '\n' ' ')"

# testbench, its parameters and the RTL behind each unit
bench() {
    case "$1" in
        ram_*_one | ram_*_reset) echo "tb_ram -GONE_CLOCK=1" ;;
        ram_*)      echo "tb_ram" ;;
        table_bank) echo "tb_ram -GONE_CLOCK=1 -GSKIP_COLLISIONS=1 -GAW=10" ;;
        fifo)       echo "tb_fifo" ;;
        rx_port)    echo "tb_rx_port" ;;
        tx_port)    echo "tb_tx_port" ;;
        parser)     echo "tb_parser" ;;
        *)          echo "" ;;
    esac
}

sources() {
    case "$1" in
        table_bank) echo "$common $rtl/table/qlb_table_bank.sv" ;;
        rx_port)    echo "$common $rtl/mac/qlb_rx_port.sv" ;;
        tx_port)    echo "$common $rtl/mac/qlb_tx_port.sv" ;;
        parser)     echo "$common $rtl/parser/qlb_parser.sv" ;;
        *)          echo "$common" ;;
    esac
}

# writes PASS or FAIL and the reason to its own result file
run_unit() {
    local unit=$1 dir=$out/$1
    local top=cells_$unit
    local tb params
    read -r tb params <<< "$(bench "$unit")"
    rm -rf "$dir"
    mkdir -p "$dir"
    if [ -z "$tb" ]; then
        echo "FAIL $unit: unknown unit" > "$dir/result"
        return
    fi

    yosys -q -l "$dir/yosys.log" -p "
        read_slang $root/flow/ecp5_blackbox.sv $(sources "$unit") $here/units.sv --top $top -D SYNTHESIS --empty-blackboxes
        synth_ecp5 -top $top -nowidelut
        tee -o $dir/stat.txt stat
        rename $top ${top}_netlist
        write_verilog -noattr $dir/netlist.v" > "$dir/yosys.out" 2>&1 \
        || { echo "FAIL $unit: synthesis failed" > "$dir/result"; return; }

    verilator --binary --timing -j 1 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
        -Wno-MULTIDRIVEN -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-PINMISSING \
        --x-assign unique --x-initial unique +incdir+"$shipped" +define+NO_INCLUDES \
        -DUNIT="$top" -DUNIT_NETLIST="${top}_netlist" $params \
        $(sources "$unit") "$here/units.sv" "$cells_model" "$shipped/cells_sim.v" "$dir/netlist.v" \
        "$here/$tb.sv" --top-module "$tb" -Mdir "$dir/obj" -CFLAGS -O1 > "$dir/verilator.log" 2>&1 \
        || { echo "FAIL $unit: the bench did not build" > "$dir/result"; return; }

    timeout 600 "$dir/obj/V$tb" +verilator+seed+"${SEED:-1}" > "$dir/run.log" 2>&1
    local status=$?
    local line
    line=$(grep -E '^(PASS|FAIL) ' "$dir/run.log" | tail -n 1)
    if [ -z "$line" ]; then
        echo "FAIL $unit: no result, exit $status" > "$dir/result"
    elif [ "$status" -ne 0 ]; then
        echo "FAIL $unit: exit $status, $line" > "$dir/result"
    else
        echo "${line%% *} $unit: ${line#* }" > "$dir/result"
    fi
}

# JOBS units at once, four unless told
mkdir -p "$out"
for unit in $units; do
    while [ "$(jobs -rp | wc -l)" -ge "${JOBS:-4}" ]; do wait -n; done
    run_unit "$unit" &
done
wait

passed=0
failed=0
for unit in $units; do
    if [ -f "$out/$unit/result" ]; then
        cat "$out/$unit/result"
        grep -q '^PASS' "$out/$unit/result" && passed=$((passed + 1)) || failed=$((failed + 1))
    else
        echo "FAIL $unit: no result"
        failed=$((failed + 1))
    fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
