#!/usr/bin/env bash
# ===========================================================================
# mutant_equiv.sh
# Equivalence proof of the Booth digit mutant in crsic_recip
# ===========================================================================
set -euo pipefail

verdict=FAIL
finish() {
    echo "MUTANT-EQUIV $verdict"
    [[ $verdict == PASS ]] && exit 0
    exit 1
}
trap finish EXIT
trap 'exit 1' INT TERM

cd "$(dirname "$0")/.."
start=$SECONDS

# Settings
# The surviving mutant holds the inverter of '~(bits[1] & bits[0])' at 1 in
# the booth_digit call for digit 4 of error_digits (product bits 20:18) in
# u_solver.u_pivot_chain.u_recip3. Another change of the same call can be
# given through MUTANT_BIT and MUTANT_RHS.
SOURCE=rtl/crsic_recip.v
SURVIVOR_LINE=69
SURVIVOR_TEXT='booth_digit[2] = bits[2] & ~(bits[1] & bits[0]);'
MUTANT_BIT=${MUTANT_BIT:-2}
MUTANT_RHS=${MUTANT_RHS:-"bits[2] & 1'b1"}
MUTANT_DIGIT=4
BUILD=build/mutant_equiv
THREADS=3
TIME_LIMIT=${TIME_LIMIT:-900}

fail() {
    echo "mutant_equiv: $*"
    exit 1
}

# step under a time-out, with wall time
step() {
    local name=$1 status=0 begin=$SECONDS
    shift
    timeout "$TIME_LIMIT" "$@" >"$BUILD/$name.log" 2>&1 || status=$?
    printf 'mutant_equiv: %-8s %4d s\n' "$name" $((SECONDS - begin))
    if ((status == 124)); then
        fail "$name timed out after $TIME_LIMIT s (log in $BUILD/$name.log)"
    elif ((status != 0)); then
        tail -n 20 "$BUILD/$name.log"
        fail "$name: exit status $status (log in $BUILD/$name.log)"
    fi
}

# Tools
for tool in yosys verilator timeout awk diff; do
    command -v "$tool" >/dev/null || fail "$tool not found"
done

# Inputs
[[ -f $SOURCE ]] || fail "$SOURCE missing"
[[ $MUTANT_BIT =~ ^[0-2]$ ]] || fail "MUTANT_BIT must be 0, 1 or 2"
[[ -n $MUTANT_RHS && $MUTANT_RHS != *';'* ]] || fail "MUTANT_RHS must be one expression"
line=$(sed -n "${SURVIVOR_LINE}p" "$SOURCE" | sed 's/^ *//')
[[ $line == "$SURVIVOR_TEXT" ]] \
    || fail "$SOURCE:$SURVIVOR_LINE is not '$SURVIVOR_TEXT', so the mutant no longer applies"

mkdir -p "$BUILD"
rm -rf "$BUILD/obj_dir"
rm -f "$BUILD"/*.v "$BUILD"/*.sv "$BUILD"/*.ys "$BUILD"/*.log

# ---------------------------------------------------------------------------
# Original and mutated copies
# ---------------------------------------------------------------------------
# Line 69 is shared by every call of booth_digit, so the copy gets a second
# function with the change and uses it for digit 4 of error_digits only.
sed 's/^module crsic_recip (/module crsic_recip_gold (/' "$SOURCE" >"$BUILD/gold.v"
awk -v bit="$MUTANT_BIT" -v rhs="$MUTANT_RHS" -v digit="$MUTANT_DIGIT" '
    BEGIN {
        call = "error_digits[3 * k +: 3] = booth_digit(error_bits[2 * k +: 3]);"
        target = "booth_digit_mutant[" bit "] = "
    }
    $0 == "module crsic_recip (" {
        $0 = "module crsic_recip_gate ("
        modules++
    }
    $0 == "    function automatic [2:0] booth_digit;" {
        inside = 1
    }
    inside {
        text = $0
        gsub(/booth_digit/, "booth_digit_mutant", text)
        if (index(text, target)) {
            text = substr(text, 1, index(text, target) - 1) target rhs ";"
            replaced++
        }
        mutant = mutant text "\n"
    }
    index($0, call) {
        sub(/booth_digit\(error_bits\[2 \* k \+: 3\]\);/,
            "(k == " digit ") ? booth_digit_mutant(error_bits[2 * k +: 3]) : booth_digit(error_bits[2 * k +: 3]);")
        calls++
    }
    { print }
    inside && $0 == "    endfunction" {
        inside = 0
        functions++
        printf "\n%s", mutant
    }
    END {
        if (modules != 1 || functions != 1 || replaced != 1 || calls != 1) {
            exit 1
        }
    }
' "$SOURCE" >"$BUILD/gate.v" || fail "the change could not be applied to a copy of $SOURCE"
grep -q '^module crsic_recip_gold (' "$BUILD/gold.v" || fail "module crsic_recip not found in $SOURCE"

echo "mutant_equiv: booth_digit[$MUTANT_BIT] = $MUTANT_RHS, digit $MUTANT_DIGIT of error_digits"
diff -u "$BUILD/gold.v" "$BUILD/gate.v" | tail -n +3 || true

# Both copies read the same clock gate. It wraps a kit cell without a model
# that SAT can use, so it is replaced by a buffer. SAT advances every
# register on every step in any case.
cat >"$BUILD/clock_gate.v" <<'EOF'
module crsic_clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire test_enable,
    output wire gated_clk
);
    assign gated_clk = clk;
endmodule
EOF

# ---------------------------------------------------------------------------
# Proof 1: ports, with newton cut
# ---------------------------------------------------------------------------
# newton is made an input of both copies and the logic it no longer reads
# is removed. What is left must be equivalent, so the change reaches the
# ports through newton only.
cat >"$BUILD/ports.ys" <<EOF
read_verilog -sv $BUILD/gold.v $BUILD/gate.v $BUILD/clock_gate.v
hierarchy -check
proc
flatten
opt_clean
expose -input crsic_recip_gold/newton crsic_recip_gate/newton
opt_clean -purge
equiv_make crsic_recip_gold crsic_recip_gate equiv
hierarchy -top equiv
equiv_simple
equiv_induct
equiv_status -assert
EOF
step ports yosys -q -l "$BUILD/ports.yosys.log" "$BUILD/ports.ys"
grep -E '^ *(Found [0-9]+ \$equiv|Of those|Equivalence successfully)' "$BUILD/ports.yosys.log" \
    | sed 's/^ */mutant_equiv: ports    /'
grep -q 'Equivalence successfully proven!' "$BUILD/ports.yosys.log" || fail "ports: no proof"

# ---------------------------------------------------------------------------
# Proof 2: stages 4 to 6, every input
# ---------------------------------------------------------------------------
# The cone from product and seed_4 to newton and the outputs is cut out of
# both copies with its registers made transparent. Stages 4 to 6 each load
# as a whole from the stage before, so a transparent cone gives the values
# the registers hold once they have been loaded.
cat >"$BUILD/transparent.v" <<'EOF'
module \$dff (CLK, D, Q);
    parameter WIDTH = 1;
    parameter CLK_POLARITY = 1'b1;
    input              CLK;
    input  [WIDTH-1:0] D;
    output [WIDTH-1:0] Q;
    assign Q = D;
endmodule
EOF

cat >"$BUILD/cones.ys" <<EOF
read_verilog -sv $BUILD/gold.v $BUILD/gate.v $BUILD/clock_gate.v
hierarchy -check
proc
flatten
opt_clean
expose -input crsic_recip_gold/product crsic_recip_gold/seed_4
expose -input crsic_recip_gate/product crsic_recip_gate/seed_4
expose crsic_recip_gold/digits_4 crsic_recip_gold/newton
expose crsic_recip_gate/digits_4 crsic_recip_gate/newton
select -assert-none t:\$dffe t:\$adff t:\$sdff t:\$aldff t:\$dffsr t:\$dlatch t:\$ff
techmap -map $BUILD/transparent.v t:\$dff
select -assert-none t:\$dff
opt_clean -purge
select -assert-none crsic_recip_gold/o:newton crsic_recip_gold/o:rm %u crsic_recip_gold/o:rm_digits %u crsic_recip_gold/o:rm_digits_copy %u crsic_recip_gold/o:digits_4 %u %ci* crsic_recip_gold/i:* %i crsic_recip_gold/w:product crsic_recip_gold/w:seed_4 %u %d
select -assert-none crsic_recip_gate/o:newton crsic_recip_gate/o:rm %u crsic_recip_gate/o:rm_digits %u crsic_recip_gate/o:rm_digits_copy %u crsic_recip_gate/o:digits_4 %u %ci* crsic_recip_gate/i:* %i crsic_recip_gate/w:product crsic_recip_gate/w:seed_4 %u %d
write_verilog -noattr $BUILD/cones.v
EOF
step cones yosys -q -l "$BUILD/cones.yosys.log" "$BUILD/cones.ys"

# Only product[22:11] is read. The other bits get a varying pattern.
cat >"$BUILD/cones_tb.sv" <<'EOF'
module cones_tb;

    localparam int VECTORS = 1 << 23;

    logic [29:0] product;
    logic [10:0] seed;
    logic [17:0] digits_gold, digits_gate;
    logic [29:0] newton_gold, newton_gate;
    logic [15:0] rm_gold, rm_gate;
    logic [23:0] rm_digits_gold, rm_digits_gate;
    logic [23:0] copy_gold, copy_gate;
    int          digit_changes;
    int          output_changes;
    logic [31:0] fill;

    crsic_recip_gold u_gold (
        .clk (1'b0), .scan_en (1'b0), .load (6'd0), .d (30'd0),
        .product (product), .seed_4 (seed),
        .digits_4 (digits_gold), .newton (newton_gold), .rm (rm_gold),
        .rm_digits (rm_digits_gold), .rm_digits_copy (copy_gold), .shift ()
    );

    crsic_recip_gate u_gate (
        .clk (1'b0), .scan_en (1'b0), .load (6'd0), .d (30'd0),
        .product (product), .seed_4 (seed),
        .digits_4 (digits_gate), .newton (newton_gate), .rm (rm_gate),
        .rm_digits (rm_digits_gate), .rm_digits_copy (copy_gate), .shift ()
    );

    initial begin
        digit_changes  = 0;
        output_changes = 0;
        for (int index = 0; index < VECTORS; index++) begin
            fill    = index * 32'h9E37_79B9;
            seed    = index[22:12];
            product = {fill[31:25], index[11:0], fill[10:0]};
            #1;
            if (digits_gold !== digits_gate) begin
                digit_changes++;
            end
            if ({newton_gold, rm_gold, rm_digits_gold, copy_gold}
                    !== {newton_gate, rm_gate, rm_digits_gate, copy_gate}) begin
                output_changes++;
                if (output_changes <= 5) begin
                    $display("differs: seed_4 %h error %h newton %h/%h rm %h/%h",
                             seed, index[11:0], newton_gold, newton_gate, rm_gold, rm_gate);
                end
            end
        end
        $display("vectors %0d digit_changes %0d output_changes %0d",
                 VECTORS, digit_changes, output_changes);
        $finish;
    end

endmodule
EOF

step build verilator --binary -j "$THREADS" --timing \
    -Wno-fatal -Wno-lint -Wno-style \
    --top-module cones_tb -Mdir "$BUILD/obj_dir" -o cones_tb \
    "$BUILD/cones_tb.sv" "$BUILD/cones.v"
step simulate "$BUILD/obj_dir/cones_tb"

summary=$(grep -E '^vectors [0-9]+ digit_changes [0-9]+ output_changes [0-9]+$' \
    "$BUILD/simulate.log" || true)
[[ -n $summary ]] || fail "simulate: no summary line"
grep -E '^differs:' "$BUILD/simulate.log" || true
read -r _ vectors _ digit_changes _ output_changes <<<"$summary"
echo "mutant_equiv: cones    $vectors vectors, digits_4 changed in $digit_changes," \
    "newton and outputs changed in $output_changes"
((vectors == 1 << 23)) || fail "simulate: $vectors vectors, not $((1 << 23))"
((digit_changes > 0)) || fail "simulate: the change never reaches digits_4"
((output_changes == 0)) || fail "simulate: newton or the outputs differ"

echo "mutant_equiv: $((SECONDS - start)) s"
verdict=PASS
