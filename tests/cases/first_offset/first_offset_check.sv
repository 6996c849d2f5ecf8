// -----------------------------------------------------------------------------
// first_offset_check.sv : run search block flag, as written and mutated
// -----------------------------------------------------------------------------

module first_offset_check (
    input  logic             is_range,
    input  logic [25:0]      base,
    input  logic [21:0]      base_group_next,
    input  logic [31:0]      ack,
    input  logic [31:0]      first,
    input  logic [31:0]      finish,
    input  logic [21:0]      first_group_before,
    input  logic [21:0]      first_group_after,
    input  logic [21:0]      finish_group_after,
    input  logic [15:0]      start_has_zero,
    input  logic [15:0][5:0] start_last_zero,
    input  logic [15:0]      end_has_zero,
    input  logic [15:0][5:0] end_first_zero
);

    logic        block_valid [2];
    logic [31:0] block_left [2];
    logic [31:0] block_right [2];

    sack_run_search written (
        .is_range (is_range), .base (base), .base_group_next (base_group_next), .ack (ack),
        .first (first), .finish (finish), .first_group_before (first_group_before),
        .first_group_after (first_group_after), .finish_group_after (finish_group_after),
        .start_has_zero (start_has_zero), .start_last_zero (start_last_zero),
        .end_has_zero (end_has_zero), .end_first_zero (end_first_zero),
        .block_valid (block_valid[0]), .block_left (block_left[0]), .block_right (block_right[0])
    );

    sack_run_search_mutant mutant (
        .is_range (is_range), .base (base), .base_group_next (base_group_next), .ack (ack),
        .first (first), .finish (finish), .first_group_before (first_group_before),
        .first_group_after (first_group_after), .finish_group_after (finish_group_after),
        .start_has_zero (start_has_zero), .start_last_zero (start_last_zero),
        .end_has_zero (end_has_zero), .end_first_zero (end_first_zero),
        .block_valid (block_valid[1]), .block_left (block_left[1]), .block_right (block_right[1])
    );

    // The new acknowledgment is never the first segment of a range, since an
    // accepted first segment is received, a duplicate lies below it, and one
    // at the old top would need the whole window received beforehand.
    always_comb begin
`ifndef ANY_ACK
        assume (!is_range || first != ack);
`endif
        assert (block_valid[0] == block_valid[1] && block_left[0] == block_left[1]
                && block_right[0] == block_right[1]);
    end

endmodule
