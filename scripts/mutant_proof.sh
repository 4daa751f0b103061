#!/bin/bash
# Usage: scripts/mutant_proof.sh [NUMBER ...]   (default: 23 29 98 104)
# PROOF_DIR sets the work folder, PROOF_SECONDS the limit of each proof.
set -u

ROOT=$(cd "$(dirname "$0")/.." && pwd)
WORK=${PROOF_DIR:-/var/cache/jodhpur/tests_proof}
LIMIT=${PROOF_SECONDS:-900}
NUMBERS=("$@")
if [ ${#NUMBERS[@]} -eq 0 ]; then
    NUMBERS=(23 29 98 104)
fi

for tool in yosys yosys-abc perl timeout; do
    if ! command -v $tool > /dev/null; then
        echo "mutant_proof: $tool not found"
        exit 2
    fi
done

# MUTANTS
# Each entry gives the module whose ports are compared, the file that the
# mutant changes, and a perl substitution that makes the change exactly as the
# mutants report of signoff/jodhpur_src.toml names it. A lost reset keeps the
# register's logic for the other branches, as Yosys leaves it once the
# asynchronous reset is removed. Mutant 8 is caught by the benches and shows
# that a change that matters is not proven.
describe() {
    HELP=""
    case $1 in
    23)
        SCOPE=straw_group
        FILE=rtl/group/hit_packer.sv
        CHANGE='s/(always_ff \@\(posedge clk_core or negedge core_reset_n\) begin\n    if \(!core_reset_n\) begin\n)      emitting <= 1.b0;\n(      words_left <= .0;\n    end else if \(record_valid\) begin\n)      emitting <= 1.b1;\n(      words_left <= data_words;\n    end else if \(emitting\) begin\n      if \(words_left == .0\) begin\n)        emitting <= 1.b0;\n(      end else begin)/always_ff \@(posedge clk_core) begin\n    if (record_valid) begin\n      emitting <= 1\x27b1;\n    end else if (emitting \&\& words_left == \x270) begin\n      emitting <= 1\x27b0;\n    end\n  end\n\n  $1$2$3$4/'
        TEXT="hit_packer.sv:110: emitting is never reset"
        ;;
    29)
        SCOPE=config_registers
        FILE=rtl/top/config_registers.sv
        CHANGE='s/(            held_data <= request_data;\n        end)/$1 else begin\n            held_address <= {held_address[5], ~held_address[4], held_address[3:0]};\n        end/'
        TEXT="config_registers.sv:82: held_address[4] inverted at pin A of the request_valid mux"
        ;;
    98)
        SCOPE=event_merger
        FILE=rtl/top/event_merger.sv
        CHANGE='s/if \(state == HEADER\) begin\n(            lost_triggers <=)/if (!(state == HEADER)) begin\n$1/'
        TEXT="event_merger.sv:176: 'state == HEADER' inverted as the condition of lost_triggers"
        HELP=-DHELP_LOST
        ;;
    104)
        SCOPE=event_merger
        FILE=rtl/top/event_merger.sv
        CHANGE='s/(    always_ff \@\(posedge clk_core\) begin\n        if \(frame_start\) begin\n)            block_data_words <= head_word_count;\n/    always_ff \@(posedge clk_core) begin\n        block_data_words <= head_word_count;\n    end\n\n$1/'
        TEXT="event_merger.sv:147: frame_start stuck at 1 as the condition of block_data_words"
        HELP=-DHELP_WORDS
        ;;
    8)
        SCOPE=event_merger
        FILE=rtl/top/event_merger.sv
        CHANGE='s/assign frame_write_data = merge_trailer \?/assign frame_write_data = !merge_trailer ?/'
        TEXT="event_merger.sv:317: merge_trailer inverted as the condition of frame_write_data (caught by the benches)"
        ;;
    *)
        return 1
        ;;
    esac
}

# Files of each scope, package first
scope_files() {
    case $1 in
    straw_group)
        echo rtl/jodhpur_pkg.sv rtl/lib/ring_ram_256x16.sv rtl/lib/ring_ram_256x32.sv rtl/group/*.sv
        ;;
    config_registers)
        echo rtl/jodhpur_pkg.sv rtl/lib/sync_2ff.sv rtl/top/config_registers.sv
        ;;
    event_merger)
        echo rtl/jodhpur_pkg.sv rtl/top/crc16_word.sv rtl/top/receive_fifo.sv rtl/top/event_merger.sv
        ;;
    esac
}

# READ ONE COPY
# Both copies start from zeros, memories included. Resets are taken as
# released at a clock edge (async2sync), which the reset synchronizers of the
# top guarantee for every module below it.
#
# Submodules that the mutant leaves alone are cut out of both copies where
# they would only slow the proof: their outputs become inputs that the two
# copies share, and their inputs become outputs that must agree. In the straw
# group the ring macros are cut, and the hit capture on clk_bx goes with them
# because it only drives the ring's write port from the partition's inputs.
# In the merger the four receive FIFOs are cut.
read_copy() {
    local source=$1 name=$2 scope=$3 files=""
    for file in $(cd "$source" && scope_files $scope); do
        files="$files $source/$file"
    done
    local cut=""
    case $scope in
    straw_group)
        cut="flatten; delete w:clk_bx %co1 t:*dff* %i; expose -input w:u_latency_ring.read_data; expose w:u_latency_ring.read_enable w:u_latency_ring.read_address; delete t:RM_IHPSG13_*;"
        ;;
    event_merger)
        cut="flatten; expose -input w:receive_valid w:receive_data; expose w:receive_pop w:state w:group_index w:lost_triggers w:block_data_words w:frame_trigger_number w:previous_trigger_number w:frame_after_bx_reset w:first_after_core_reset;"
        ;;
    esac
    yosys -q -l $name.log -p "read_verilog -sv -lib $WORK/boxes.v; read_slang --top $scope --ignore-assertions --ignore-timing $files; hierarchy -top $scope; proc; chformal -remove; delete t:\$print t:\$scopeinfo; $cut flatten; opt_clean; memory_map; opt_clean; async2sync; setundef -zero -init; rename $scope $name; write_rtlil $name.il" > /dev/null 2>&1
}

mkdir -p "$WORK"
cat > "$WORK/boxes.v" << 'EOF'
(* blackbox *)
module RM_IHPSG13_2P_256x32_c2_bm_bist (input A_CLK, A_MEN, A_WEN, A_REN, input [7:0] A_ADDR, input [31:0] A_DIN, input A_DLY, output [31:0] A_DOUT, input [31:0] A_BM, input B_CLK, B_MEN, B_WEN, B_REN, input [7:0] B_ADDR, input [31:0] B_DIN, input B_DLY, output [31:0] B_DOUT, input [31:0] B_BM, input A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN, input [7:0] A_BIST_ADDR, input [31:0] A_BIST_DIN, input [31:0] A_BIST_BM, input B_BIST_CLK, B_BIST_EN, B_BIST_MEN, B_BIST_WEN, B_BIST_REN, input [7:0] B_BIST_ADDR, input [31:0] B_BIST_DIN, input [31:0] B_BIST_BM);
endmodule
(* blackbox *)
module RM_IHPSG13_2P_256x16_c2_bm_bist (input A_CLK, A_MEN, A_WEN, A_REN, input [7:0] A_ADDR, input [15:0] A_DIN, input A_DLY, output [15:0] A_DOUT, input [15:0] A_BM, input B_CLK, B_MEN, B_WEN, B_REN, input [7:0] B_ADDR, input [15:0] B_DIN, input B_DLY, output [15:0] B_DOUT, input [15:0] B_BM, input A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN, input [7:0] A_BIST_ADDR, input [15:0] A_BIST_DIN, input [15:0] A_BIST_BM, input B_BIST_CLK, B_BIST_EN, B_BIST_MEN, B_BIST_WEN, B_BIST_REN, input [7:0] B_BIST_ADDR, input [15:0] B_BIST_DIN, input [15:0] B_BIST_BM);
endmodule
EOF

# MERGER HARNESS
# The merger is compared with its receive FIFOs cut out. A FIFO head that was
# valid and not popped stays valid and unchanged, as long as no block is
# written into a full FIFO; the FIFO lemma below proves that from the FIFO's
# own overflow and underflow rules. The helper assertions state why the
# two survivors agree, and are proved with the rest.
cat > "$WORK/merger_proof.sv" << 'EOF'
module merger_proof (
    input wire         clk_core,
    input wire         core_rst_n,
    input wire         dispatch_valid,
    input wire [12:0]  dispatch_trigger_number,
    input wire [11:0]  dispatch_crossing_number,
    input wire         dispatch_first_after_bx_reset,
    input wire [3:0]   group_valid,
    input wire [3:0]   group_last,
    input wire [127:0] group_data,
    input wire [3:0]   receive_valid,
    input wire [127:0] receive_data
);
    localparam [1:0] HEADER = 2'd1;
    localparam [1:0] BLOCK = 2'd2;
    localparam [1:0] TRAILER = 2'd3;

    wire        gold_space_ok, gate_space_ok, gold_write_valid, gate_write_valid, gold_commit, gate_commit;
    wire [31:0] gold_write_data, gate_write_data;
    wire [3:0]  gold_pop, gate_pop;
    wire [1:0]  gold_state, gate_state, gold_group, gate_group;
    wire [7:0]  gold_lost, gate_lost;
    wire [11:0] gold_words, gate_words;
    wire [12:0] gold_number, gate_number, gold_previous, gate_previous;
    wire        gold_after_bx, gate_after_bx, gold_first, gate_first;

    gold gold_copy (.clk_core(clk_core), .core_rst_n(core_rst_n), .dispatch_valid(dispatch_valid),
        .dispatch_trigger_number(dispatch_trigger_number), .dispatch_crossing_number(dispatch_crossing_number),
        .dispatch_first_after_bx_reset(dispatch_first_after_bx_reset), .group_valid(group_valid),
        .group_last(group_last), .group_data(group_data), .receive_valid(receive_valid),
        .receive_data(receive_data), .receive_space_ok(gold_space_ok), .frame_write_valid(gold_write_valid),
        .frame_write_data(gold_write_data), .frame_commit(gold_commit), .receive_pop(gold_pop),
        .state(gold_state), .group_index(gold_group), .lost_triggers(gold_lost), .block_data_words(gold_words),
        .frame_trigger_number(gold_number), .previous_trigger_number(gold_previous),
        .frame_after_bx_reset(gold_after_bx), .first_after_core_reset(gold_first));

    gate gate_copy (.clk_core(clk_core), .core_rst_n(core_rst_n), .dispatch_valid(dispatch_valid),
        .dispatch_trigger_number(dispatch_trigger_number), .dispatch_crossing_number(dispatch_crossing_number),
        .dispatch_first_after_bx_reset(dispatch_first_after_bx_reset), .group_valid(group_valid),
        .group_last(group_last), .group_data(group_data), .receive_valid(receive_valid),
        .receive_data(receive_data), .receive_space_ok(gate_space_ok), .frame_write_valid(gate_write_valid),
        .frame_write_data(gate_write_data), .frame_commit(gate_commit), .receive_pop(gate_pop),
        .state(gate_state), .group_index(gate_group), .lost_triggers(gate_lost), .block_data_words(gate_words),
        .frame_trigger_number(gate_number), .previous_trigger_number(gate_previous),
        .frame_after_bx_reset(gate_after_bx), .first_after_core_reset(gate_first));

    integer h;

    // FIFO HEADS
    // Only the word count of a held head is assumed to stay, which is weaker
    // than the FIFO lemma and keeps the proof small.
    reg [3:0]  held = 4'd0;
    reg [11:0] held_count = 12'd0;
    reg        gold_was_block = 1'b0;

    always @(posedge clk_core) begin
        held <= {4{core_rst_n}} & receive_valid & ~gold_pop;
        for (h = 0; h < 4; h = h + 1) begin
            held_count[3*h +: 3] <= receive_data[32*h+29 +: 3];
        end
        gold_was_block <= gold_state == BLOCK;
    end

    function [7:0] lost_count(input after_bx, input first, input [12:0] number, input [12:0] previous);
        reg [12:0] gap;
        begin
            gap = after_bx ? number : (first ? 13'd0 : number - previous - 13'd1);
            lost_count = (gap > 13'd255) ? 8'd255 : gap[7:0];
        end
    endfunction

    always @* begin
        for (h = 0; h < 4; h = h + 1) begin
            if (core_rst_n && held[h]) begin
                assume (receive_valid[h] && receive_data[32*h+29 +: 3] == held_count[3*h +: 3]);
            end
        end

        // PORTS
        assert (gold_space_ok == gate_space_ok);
        assert (gold_write_valid == gate_write_valid);
        assert (gold_write_data == gate_write_data);
        assert (gold_commit == gate_commit);
        assert (gold_pop == gate_pop);

        // HELPERS
        assert (gold_state == gate_state && gold_group == gate_group);
`ifdef HELP_LOST
        if (gold_state == BLOCK || gold_state == TRAILER) begin
            assert (gold_lost == lost_count(gold_after_bx, gold_first, gold_number, gold_previous));
        end
        if (gold_state == TRAILER || (gold_state == BLOCK && gold_was_block)) begin
            assert (gate_lost == lost_count(gate_after_bx, gate_first, gate_number, gate_previous));
        end
`endif
`ifdef HELP_WORDS
        for (h = 0; h < 4; h = h + 1) begin
            if (gold_state == HEADER || (gold_state == BLOCK && h > gold_group)) begin
                assert (held[h] && gold_words[3*h +: 3] == held_count[3*h +: 3]
                        && gate_words[3*h +: 3] == held_count[3*h +: 3]);
            end
        end
`endif
    end
endmodule
EOF

cat > "$WORK/fifo_lemma.sv" << 'EOF'
module fifo_lemma (
    input wire        clk_core,
    input wire        core_rst_n,
    input wire        write_valid,
    input wire [31:0] write_data,
    input wire        read_pop
);
    wire        read_valid;
    wire [31:0] read_data;

    receive_fifo fifo (.clk_core(clk_core), .core_rst_n(core_rst_n), .write_valid(write_valid),
        .write_data(write_data), .read_pop(read_pop), .read_valid(read_valid), .read_data(read_data));

    reg        held = 1'b0;
    reg [31:0] held_data = 32'd0;
    reg [3:0]  stored = 4'd0;

    always @(posedge clk_core) begin
        held <= core_rst_n & read_valid & ~read_pop;
        held_data <= read_data;
        stored <= core_rst_n ? stored + write_valid - read_pop : 4'd0;
    end

    // No write into a full FIFO and no pop from an empty one, as the FIFO's
    // own assertions require
    always @* begin
        assume (!(write_valid && !read_pop && stored == 4'd12));
        assume (!(read_pop && stored == 4'd0));
        if (core_rst_n && held) begin
            assert (read_valid && read_data == held_data);
        end
    end
endmodule
EOF

# PROOF MODEL
# Each proof is an AIG with the assertions as outputs and the assumptions as
# constraints. ABC's dprove first merges the registers that the two copies
# share, then proves the rest by induction and PDR.
MODEL="flatten; memory_nordff; async2sync; chformal -assume -early; opt_clean; formalff -setundef -clk2ff -ff2anyinit; chformal -live -fair -cover -remove; opt_clean; setundef -undriven -anyseq; opt -fast; delete -output; opt -full; techmap; opt -fast; memory_map -formal; formalff -clk2ff -ff2anyinit; simplemap; dffunmap; aigmap; opt_clean; write_aiger -I -B -zinit -no-startoffset model.aig"

# FIFO LEMMA
run_fifo_lemma() {
    local folder=$WORK/fifo_lemma
    rm -rf "$folder"
    mkdir -p "$folder"
    cd "$folder"
    yosys -q -l fifo.log -p "read_slang --top receive_fifo --ignore-timing $ROOT/rtl/top/receive_fifo.sv; hierarchy -top receive_fifo; proc; memory_map; opt_clean; async2sync; setundef -zero -init; write_rtlil fifo.il"
    yosys -q -l lemma_model.log -p "read_rtlil fifo.il; read_verilog -sv -formal $WORK/fifo_lemma.sv; prep -top fifo_lemma; $MODEL" > /dev/null 2>&1 &&
        timeout $LIMIT yosys-abc -c "read_aiger model.aig; fold; dprove -T $LIMIT" > lemma.log 2>&1
    local status=$?
    cd "$ROOT"
    [ $status -eq 0 ] && grep -q "Networks are equivalent" "$folder/lemma.log"
}

failed=0
lemma=unknown
for number in "${NUMBERS[@]}"; do
    if ! describe $number; then
        echo "mutant $number: NOT PROVEN (no description in this script)"
        failed=1
        continue
    fi
    folder=$WORK/mutant_$number
    rm -rf "$folder"
    mkdir -p "$folder/mutant"
    cd "$folder"

    # MUTATED COPY
    (cd "$ROOT" && tar cf - rtl) | (cd mutant && tar xf -)
    perl -0pi -e "$CHANGE" mutant/$FILE
    if cmp -s "$ROOT/$FILE" mutant/$FILE; then
        echo "mutant $number: NOT PROVEN (the change does not apply to $FILE)"
        failed=1
        continue
    fi
    diff -u "$ROOT/$FILE" mutant/$FILE > change.diff

    # MITER
    if ! read_copy "$ROOT" gold $SCOPE || ! read_copy "$folder/mutant" gate $SCOPE; then
        echo "mutant $number: NOT PROVEN (the RTL does not read, see $folder)"
        failed=1
        continue
    fi
    multiclock=off
    if [ $SCOPE = config_registers ]; then
        multiclock=on
    fi
    if [ $SCOPE = event_merger ]; then
        top="read_verilog -sv -formal $HELP $WORK/merger_proof.sv; prep -top merger_proof"
    else
        top="miter -equiv -flatten -make_assert -ignore_gold_x gold gate miter; prep -top miter"
    fi
    if [ $multiclock = on ]; then
        top="$top; clk2fflogic"
    fi
    yosys -q -l model.log -p "read_rtlil gold.il; read_rtlil gate.il; $top; $MODEL" > /dev/null 2>&1
    status=$?
    if [ $status -eq 0 ]; then
        timeout $LIMIT yosys-abc -c "read_aiger model.aig; fold; dprove -T $LIMIT" > proof.log 2>&1
        status=$?
    fi
    if [ $SCOPE = event_merger ] && [ $lemma = unknown ]; then
        if run_fifo_lemma; then
            lemma=proven
        else
            lemma=failed
        fi
    fi
    if [ $SCOPE = event_merger ] && [ $lemma != proven ]; then
        echo "mutant $number: NOT PROVEN (the receive FIFO lemma fails, see $WORK/fifo_lemma; $TEXT)"
        failed=1
    elif [ $status -eq 0 ] && grep -q "Networks are equivalent" "$folder/proof.log"; then
        echo "mutant $number: PROVEN equal at the ports of $SCOPE ($TEXT)"
    elif [ $status -eq 124 ]; then
        echo "mutant $number: NOT PROVEN (no result within $LIMIT s; $TEXT)"
        failed=1
    elif grep -q "Networks are not equivalent" "$folder/proof.log"; then
        echo "mutant $number: NOT PROVEN, counterexample found ($TEXT)"
        failed=1
    else
        echo "mutant $number: NOT PROVEN (undecided, see $folder/proof.log; $TEXT)"
        failed=1
    fi
    cd "$ROOT"
done
exit $failed
