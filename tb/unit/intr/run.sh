#!/bin/sh
# Interrupt unit testbench on Icarus and Verilator, with its planted faults
set -u
cd "$(dirname "$0")/../../.."
out=${BUILD:-build/intr}
mkdir -p "$out"

sources="tb/unit/intr/tb_intr.sv rtl/rx/rx_credit.v rtl/intr/intr_unit.v rtl/intr/timeout_unit.v rtl/intr/vector_unit.v
         rtl/intr/intr_ram.v rtl/core/core_ram.v rtl/core/core_fifo.v rtl/core/core_fifo_block.v"
plants="no_forward no_grant no_spacing covered_counted absorb_lost epoch_every_edge stale_forward
        no_clash_wait"
status=0

# Build and run on both simulators
echo "intr: tb_intr on icarus"
if iverilog -g2012 -o "$out/tb_intr.vvp" -s tb_intr $sources > "$out/icarus_build.log" 2>&1 &&
   vvp -n "$out/tb_intr.vvp" > "$out/icarus.log" 2>&1 && grep -q "^PASS tb_intr" "$out/icarus.log"; then
    echo "intr: tb_intr on icarus PASS"
else
    grep -m5 "ERROR\|error" "$out/icarus_build.log" "$out/icarus.log"
    echo "intr: tb_intr on icarus FAIL, see $out/icarus.log"
    status=1
fi

echo "intr: tb_intr on verilator"
if verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps \
       --top-module tb_intr -Mdir "$out/obj" -j 2 $sources > "$out/verilator_build.log" 2>&1 &&
   "$out/obj/Vtb_intr" > "$out/verilator.log" 2>&1 && grep -q "^PASS tb_intr" "$out/verilator.log"; then
    echo "intr: tb_intr on verilator PASS"
else
    grep -m5 "ERROR\|%Error" "$out/verilator_build.log" "$out/verilator.log"
    echo "intr: tb_intr on verilator FAIL, see $out/verilator.log"
    status=1
fi

# Each planted fault must make the testbench fail
for plant in $plants; do
    echo "intr: plant $plant"
    "$out/obj/Vtb_intr" +plant=$plant > "$out/plant_$plant.log" 2>&1
    if grep -q "^FAIL tb_intr" "$out/plant_$plant.log"; then
        echo "intr: plant $plant caught: $(grep -m1 ERROR "$out/plant_$plant.log" | sed 's/.*ERROR //')"
    else
        echo "intr: plant $plant NOT caught"
        status=1
    fi
done

if [ $status -eq 0 ]; then echo "intr: PASS"; else echo "intr: FAIL"; fi
exit $status
