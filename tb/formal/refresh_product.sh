#!/bin/sh
# usage: tb/formal/refresh_product.sh SATURATION TASK, from the project's root
# e.g. 10020 prove for the mutant, 08020 bmc for a change that must fail
set -e
work=build/formal/refresh_product_$1
mkdir -p $work
cp rtl/flow/tm_flow_meter_elapsed.sv tb/formal/refresh_product_miter.sv tb/formal/refresh_product.sby $work

# both copies show their state on a probe port, and only the mutant's saturation value differs
sed -e '1s/^module tm_flow_meter_refresh (/module tm_flow_meter_refresh_probed (/' \
    -e 's/^  input  logic             handover_taken$/  input  logic             handover_taken,\n  output logic [37:0]      probe/' \
    -e 's/^endmodule$/  assign probe = {state_q, bank_q, count_q, aborted_q, stamp_q, sum_q};\nendmodule/' \
    rtl/flow/tm_flow_meter_refresh.sv > $work/probed.sv
sed -e '1s/_probed (/_mutant (/' -e "s/? 19'h10000 : sum;/? 19'h$1 : sum;/" $work/probed.sv > $work/mutant.sv
diff $work/probed.sv $work/mutant.sv || true

cd $work
sby -f refresh_product.sby $2
