// -----------------------------------------------------------------------------
// offset_window_check.sv : offset window against its altered copy, 12 banks
// -----------------------------------------------------------------------------

module offset_window_check #(
    parameter int BANKS = 12
) (
    input  logic              initialise,
    input  logic              take_ahead,
    input  logic [BANKS-1:0]  ahead_full,
    input  logic [25:0]       ahead_base,
    input  logic [3:0]        ahead_offset,
    input  logic [25:0]       ahead_ack_word,
    input  logic [21:0]       ahead_ack_group_next,
    input  logic [3:0]        ahead_ack_offset,
    input  logic              forwarded,
    input  logic [31:0]       forward_ack,
    input  logic [25:0]       forward_base,
    input  logic [3:0]        forward_offset,
    input  logic [31:0]       stored_ack,
    input  logic [25:0]       stored_base,
    input  logic [3:0]        stored_offset,
    input  logic [25:0]       word_low,
    input  logic [21:0]       word_low_group_below,
    input  logic [21:0]       word_low_group_two_below,
    input  logic [25:0]       word_high,
    input  logic [21:0]       word_high_group_below,
    input  logic [21:0]       word_high_group_two_below,
    input  logic              finish_high
);

    logic [BANKS-1:0]  original_ahead_passed;
    logic [BANKS-1:0]  altered_ahead_passed;
    logic [BANKS-1:0]  original_clear_word;
    logic [BANKS-1:0]  altered_clear_word;
    logic [BANKS-1:0]  original_set_low;
    logic [BANKS-1:0]  altered_set_low;
    logic [BANKS-1:0]  original_set_high;
    logic [BANKS-1:0]  altered_set_high;
    logic [BANKS-1:0]  original_low_bank;
    logic [BANKS-1:0]  altered_low_bank;
    logic [BANKS-1:0]  original_high_bank;
    logic [BANKS-1:0]  altered_high_bank;
    logic [BANKS-1:0]  original_start_bank;
    logic [BANKS-1:0]  altered_start_bank;
    logic [BANKS-1:0]  original_end_bank;
    logic [BANKS-1:0]  altered_end_bank;
    logic [25:0]       original_new_base;
    logic [25:0]       altered_new_base;
    logic [21:0]       original_new_base_group_next;
    logic [21:0]       altered_new_base_group_next;
    logic [3:0]        original_new_offset;
    logic [3:0]        altered_new_offset;

    sack_offset_window #(
        .BANKS (BANKS)
    ) original (
        .initialise                 (initialise),
        .take_ahead                 (take_ahead),
        .ahead_full                 (ahead_full),
        .ahead_base                 (ahead_base),
        .ahead_offset               (ahead_offset),
        .ahead_ack_word             (ahead_ack_word),
        .ahead_ack_group_next       (ahead_ack_group_next),
        .ahead_ack_offset           (ahead_ack_offset),
        .forwarded                  (forwarded),
        .forward_ack                (forward_ack),
        .forward_base               (forward_base),
        .forward_offset             (forward_offset),
        .stored_ack                 (stored_ack),
        .stored_base                (stored_base),
        .stored_offset              (stored_offset),
        .word_low                   (word_low),
        .word_low_group_below       (word_low_group_below),
        .word_low_group_two_below   (word_low_group_two_below),
        .word_high                  (word_high),
        .word_high_group_below      (word_high_group_below),
        .word_high_group_two_below  (word_high_group_two_below),
        .finish_high                (finish_high),
        .ahead_passed               (original_ahead_passed),
        .clear_word                 (original_clear_word),
        .set_low                    (original_set_low),
        .set_high                   (original_set_high),
        .low_bank                   (original_low_bank),
        .high_bank                  (original_high_bank),
        .start_bank                 (original_start_bank),
        .end_bank                   (original_end_bank),
        .new_base                   (original_new_base),
        .new_base_group_next        (original_new_base_group_next),
        .new_offset                 (original_new_offset)
    );

    sack_offset_window_altered #(
        .BANKS (BANKS)
    ) altered (
        .initialise                 (initialise),
        .take_ahead                 (take_ahead),
        .ahead_full                 (ahead_full),
        .ahead_base                 (ahead_base),
        .ahead_offset               (ahead_offset),
        .ahead_ack_word             (ahead_ack_word),
        .ahead_ack_group_next       (ahead_ack_group_next),
        .ahead_ack_offset           (ahead_ack_offset),
        .forwarded                  (forwarded),
        .forward_ack                (forward_ack),
        .forward_base               (forward_base),
        .forward_offset             (forward_offset),
        .stored_ack                 (stored_ack),
        .stored_base                (stored_base),
        .stored_offset              (stored_offset),
        .word_low                   (word_low),
        .word_low_group_below       (word_low_group_below),
        .word_low_group_two_below   (word_low_group_two_below),
        .word_high                  (word_high),
        .word_high_group_below      (word_high_group_below),
        .word_high_group_two_below  (word_high_group_two_below),
        .finish_high                (finish_high),
        .ahead_passed               (altered_ahead_passed),
        .clear_word                 (altered_clear_word),
        .set_low                    (altered_set_low),
        .set_high                   (altered_set_high),
        .low_bank                   (altered_low_bank),
        .high_bank                  (altered_high_bank),
        .start_bank                 (altered_start_bank),
        .end_bank                   (altered_end_bank),
        .new_base                   (altered_new_base),
        .new_base_group_next        (altered_new_base_group_next),
        .new_offset                 (altered_new_offset)
    );

    // Every offset that the pipeline holds is a bank number. With WINDOW_NEAR
    // every stored window also lies 0 to 12 words above its retire point.
    // The proof window_near shows both of the pipeline.
    always_comb begin
        assume (ahead_offset < 4'(BANKS));
        assume (ahead_ack_offset < 4'(BANKS));
        assume (forward_offset < 4'(BANKS));
        assume (stored_offset < 4'(BANKS));
`ifdef WINDOW_NEAR
        assume (forward_ack[31:6] - forward_base <= 26'd12);
        assume (stored_ack[31:6] - stored_base <= 26'd12);
`endif
        assert ({original_ahead_passed, original_clear_word, original_set_low, original_set_high, original_low_bank, original_high_bank, original_start_bank, original_end_bank, original_new_base, original_new_base_group_next, original_new_offset} ==
                {altered_ahead_passed, altered_clear_word, altered_set_low, altered_set_high, altered_low_bank, altered_high_bank, altered_start_bank, altered_end_bank, altered_new_base, altered_new_base_group_next, altered_new_offset});
    end

endmodule
