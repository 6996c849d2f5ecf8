// -----------------------------------------------------------------------------
// hazard_ahead_offset_check.sv : hazard select behind a match, 12 banks
// -----------------------------------------------------------------------------

module hazard_ahead_offset_check #(
    parameter int BANKS = 12
) (
    input  logic [6:0]             conn,
    input  logic                   merge_valid,
    input  logic [6:0]             merge_conn,
    input  logic                   reduce_valid,
    input  logic [6:0]             reduce_conn,
    input  logic                   boundary_valid,
    input  logic [6:0]             boundary_conn,
    input  logic                   ageing_valid,
    input  logic [6:0]             ageing_conn,
    input  logic                   initialise,
    input  logic                   take_ahead,
    input  logic [BANKS-1:0]       ahead_full,
    input  logic [25:0]            ahead_base,
    input  logic [3:0]             ahead_offset,
    input  logic [25:0]            ahead_ack_word,
    input  logic [21:0]            ahead_ack_group_next,
    input  logic [3:0]             ahead_ack_offset,
    input  logic [1:0]             forwarded,
    input  logic [1:0][31:0]       forward_ack,
    input  logic [1:0][25:0]       forward_base,
    input  logic [1:0][3:0]        forward_offset,
    input  logic [1:0][31:0]       stored_ack,
    input  logic [1:0][25:0]       stored_base,
    input  logic [1:0][3:0]        stored_offset,
    input  logic [25:0]            word_low,
    input  logic [21:0]            word_low_group_below,
    input  logic [21:0]            word_low_group_two_below,
    input  logic [25:0]            word_high,
    input  logic [21:0]            word_high_group_below,
    input  logic [21:0]            word_high_group_two_below,
    input  logic                   finish_high
);

    logic [4:1]             ahead;
    logic [4:1]             mutant_ahead;
    logic [1:0][BANKS-1:0]  passed;
    logic [1:0][BANKS-1:0]  clear_word;
    logic [1:0][BANKS-1:0]  set_low;
    logic [1:0][BANKS-1:0]  set_high;
    logic [1:0][BANKS-1:0]  low_bank;
    logic [1:0][BANKS-1:0]  high_bank;
    logic [1:0][BANKS-1:0]  start_bank;
    logic [1:0][BANKS-1:0]  end_bank;
    logic [1:0][25:0]       new_base;
    logic [1:0][21:0]       new_base_group_next;
    logic [1:0][3:0]        new_offset;

    // Hazard compare, as written and mutated
    sack_hazard hazard (
        .conn           (conn),
        .merge_valid    (merge_valid),
        .merge_conn     (merge_conn),
        .reduce_valid   (reduce_valid),
        .reduce_conn    (reduce_conn),
        .boundary_valid (boundary_valid),
        .boundary_conn  (boundary_conn),
        .ageing_valid   (ageing_valid),
        .ageing_conn    (ageing_conn),
        .ahead          (ahead)
    );

    sack_hazard_mutant mutant (
        .conn           (conn),
        .merge_valid    (merge_valid),
        .merge_conn     (merge_conn),
        .reduce_valid   (reduce_valid),
        .reduce_conn    (reduce_conn),
        .boundary_valid (boundary_valid),
        .boundary_conn  (boundary_conn),
        .ageing_valid   (ageing_valid),
        .ageing_conn    (ageing_conn),
        .ahead          (mutant_ahead)
    );

    // Window decisions from two different stored rows and offsets
    for (genvar copy = 0; copy < 2; copy++) begin : decision
        sack_offset_window #(
            .BANKS (BANKS)
        ) window (
            .initialise                (initialise),
            .take_ahead                (take_ahead),
            .ahead_full                (ahead_full),
            .ahead_base                (ahead_base),
            .ahead_offset              (ahead_offset),
            .ahead_ack_word            (ahead_ack_word),
            .ahead_ack_group_next      (ahead_ack_group_next),
            .ahead_ack_offset          (ahead_ack_offset),
            .forwarded                 (forwarded[copy]),
            .forward_ack               (forward_ack[copy]),
            .forward_base              (forward_base[copy]),
            .forward_offset            (forward_offset[copy]),
            .stored_ack                (stored_ack[copy]),
            .stored_base               (stored_base[copy]),
            .stored_offset             (stored_offset[copy]),
            .word_low                  (word_low),
            .word_low_group_below      (word_low_group_below),
            .word_low_group_two_below  (word_low_group_two_below),
            .word_high                 (word_high),
            .word_high_group_below     (word_high_group_below),
            .word_high_group_two_below (word_high_group_two_below),
            .finish_high               (finish_high),
            .ahead_passed              (passed[copy]),
            .clear_word                (clear_word[copy]),
            .set_low                   (set_low[copy]),
            .set_high                  (set_high[copy]),
            .low_bank                  (low_bank[copy]),
            .high_bank                 (high_bank[copy]),
            .start_bank                (start_bank[copy]),
            .end_bank                  (end_bank[copy]),
            .new_base                  (new_base[copy]),
            .new_base_group_next       (new_base_group_next[copy]),
            .new_offset                (new_offset[copy])
        );
    end

    always_comb begin
        assert (mutant_ahead == ahead || ahead[1]);
`ifdef TAKE_AHEAD
        if (take_ahead)
`endif
            assert (passed[0] == passed[1] && clear_word[0] == clear_word[1] && set_low[0] == set_low[1]
                    && set_high[0] == set_high[1] && low_bank[0] == low_bank[1] && high_bank[0] == high_bank[1]
                    && start_bank[0] == start_bank[1] && end_bank[0] == end_bank[1] && new_base[0] == new_base[1]
                    && new_base_group_next[0] == new_base_group_next[1] && new_offset[0] == new_offset[1]);
    end

endmodule
