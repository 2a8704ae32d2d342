#!/bin/sh
# Equivalence of a mutant with the original RTL, from reset

name=$1
patch_file=$2
unit=$3
folder=$4
harness=$5
threads=$6
budget=$7
held=$8
relation=$9

# Check the inputs
for file in "$patch_file" "$harness" tools/hooks/eqcheck_witness.py ${relation:+"$relation"}; do
    if [ ! -f "$file" ]; then
        echo "mutant_proof $name: missing $file"
        exit 1
    fi
done
for tool in gatesyn eqcheck patch; do
    if ! command -v $tool > /dev/null; then
        echo "mutant_proof $name: $tool not found"
        exit 1
    fi
done

# Copy the RTL and apply the mutant, in the real folder since eqcheck refuses links
mkdir -p "$folder"
folder=$(readlink -f "$folder")
rm -rf "$folder/rtl" "$folder/proof" "$folder/reference" "$folder/link"
mkdir -p "$folder/proof/in" "$folder/link/in"
cp -r rtl "$folder/rtl"
if ! patch -p1 -s -d "$folder" < "$patch_file" > "$folder/patch.log" 2>&1; then
    cat "$folder/patch.log"
    echo "mutant_proof $name: $patch_file does not apply to rtl/"
    exit 1
fi
echo "mutant_proof $name: $(head -1 "$patch_file")"
diff -r -U0 rtl "$folder/rtl" | grep '^[-+] ' | sed "s/^/mutant_proof $name:   /"

original=$(ls rtl/common/*.sv rtl/lane/*.sv rtl/top/*.sv)
mutant=$(ls "$folder"/rtl/common/*.sv "$folder"/rtl/lane/*.sv "$folder"/rtl/top/*.sv)
kit=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
lef=$FLOW_HOME/platforms/ihp-sg13g2/lef

# Synthesize a unit from a list of sources, every register kept with its polarity
# The SRAM macros are replaced by the harness, so that their pins count only in the operations they take.
synthesize() {
    gatesyn --top "$unit" --lib "$kit" --lef "$lef/sg13g2_tech.lef" --lef "$lef/sg13g2_stdcell.lef" --period 7518 \
        --registers keep --same-polarity --provable --reset rst_n --dont-use 'sg13g2_sdf*' --dont-use 'sg13g2_dlygate*' \
        --blackbox macro_operation --stages "$2/stages" --threads "$threads" \
        -o "$2/net.v" $1 "$harness" > "$3" 2>&1 \
        || { tail -20 "$3"; echo "mutant_proof $name: synthesis failed"; exit 1; }
}

echo "mutant_proof $name: synthesis of $unit with the mutant"
synthesize "$mutant" "$folder/proof/in" "$folder/synth.log"
cp "$folder/proof/in/net.v" "$folder/link/in/net.v"
cp -r "$folder/proof/in/stages" "$folder/link/in/stages"

# Write the references of the original and of the mutant
echo "mutant_proof $name: references of $unit"
gatesyn ref --top "$unit" --lib "$kit" --blackbox macro_operation --findings "$folder/proof/in/findings.txt" \
    -o "$folder/proof/in/ref.v" $original "$harness" > "$folder/ref_original.log" 2>&1 \
    || { tail -20 "$folder/ref_original.log"; echo "mutant_proof $name: reference of the original failed"; exit 1; }
gatesyn ref --top "$unit" --lib "$kit" --blackbox macro_operation --findings "$folder/link/in/findings.txt" \
    -o "$folder/link/in/ref.v" $mutant "$harness" > "$folder/ref_mutant.log" 2>&1 \
    || { tail -20 "$folder/ref_mutant.log"; echo "mutant_proof $name: reference of the mutant failed"; exit 1; }

# With a relation, compare the mutant's netlist with the original's, and the original's with its RTL
# A relation names registers of both netlists, and both keep the names of the RTL.
if [ -n "$relation" ]; then
    echo "mutant_proof $name: synthesis of $unit without the mutant"
    mkdir -p "$folder/reference/in"
    synthesize "$original" "$folder/reference/in" "$folder/synth_original.log"
    mv "$folder/proof/in/ref.v" "$folder/proof/in/ref.v.boxes" "$folder/proof/in/findings.txt" "$folder/reference/in/"
    rm -rf "$folder/proof/in/stages"
    cp "$folder/reference/in/net.v" "$folder/proof/in/golden.v"
    cp "$folder/reference/in/ref.v.boxes" "$folder/proof/in/ref.v.boxes"
    cp "$relation" "$folder/proof/in/relation.lec"
fi

# Hold the named inputs at 0
constants=$(for port in $held; do printf '%s: 0, ' "$port"; done | sed 's/, $//')

# Write a job in a proof's folder, with the golden's file and the hints in its in/ folder
job() {
    cat > "$1/job.yaml" <<JOB
input_paths:
  - ['in/$2', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$unit'
verilog_design2_top: '$unit'
liberty_files: ['$kit']
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {$constants}
reset: {rst_n: 0}
reset_cycles: 2
hints: ['in/$3']
threads: $threads
budget_wall_s: $budget
report_json: 'report.json'
log_file: 'eqcheck.log'
trace_vcd: 'difference.vcd'
JOB
}

# Run the proof in a folder and report its verdict
prove() {
    echo "mutant_proof $name: $2"
    begin=$(date +%s)
    (cd "$1" && eqcheck --config job.yaml > run.log 2>&1)
    status=$?
    seconds=$(( $(date +%s) - begin ))
    verdict=$(grep -m1 'Verdict:' "$1/run.log" | sed 's/.*Verdict: //')
    echo "mutant_proof $name: eqcheck exit $status after $seconds s: ${verdict:-no verdict in $1/run.log}"
    if [ "$status" = 1 ]; then
        python3 tools/hooks/eqcheck_witness.py "$1/report.json" "$1/difference.vcd" | sed "s/^/mutant_proof $name:   /"
    fi
    return "$status"
}

# Prove the netlist equal to the original at the unit's ports, from reset
if [ -n "$relation" ]; then
    job "$folder/proof" golden.v relation.lec
    prove "$folder/proof" "netlist of the mutant against the netlist of the original at the ports of $unit, from reset, with $(basename "$relation")"
else
    job "$folder/proof" ref.v stages
    prove "$folder/proof" "netlist of the mutant against the original RTL at the ports of $unit, from reset"
fi
proof_status=$?
if [ "$proof_status" != 0 ]; then
    echo "mutant_proof $name: FAIL not proven equivalent at the ports of $unit (exit $proof_status)"
    exit "$proof_status"
fi

# Prove the original's netlist equal to its RTL, which closes the chain to the original RTL
if [ -n "$relation" ]; then
    job "$folder/reference" ref.v stages
    prove "$folder/reference" "netlist of the original against the original RTL, from reset"
    reference_status=$?
    if [ "$reference_status" != 0 ]; then
        echo "mutant_proof $name: FAIL the original's netlist is not proven equal to its RTL (exit $reference_status)"
        exit "$reference_status"
    fi
fi

# Prove the netlist equal to the mutant RTL, so that the proof above holds for the mutant itself
job "$folder/link" ref.v stages
prove "$folder/link" "netlist of the mutant against the mutant RTL"
link_status=$?
if [ "$link_status" != 0 ]; then
    echo "mutant_proof $name: FAIL the netlist is not proven equal to the mutant RTL (exit $link_status)"
    exit "$link_status"
fi
echo "mutant_proof $name: PASS equivalent to the original at the ports of $unit"
