// -----------------------------------------------------------------------------
// window_near_check.sv : retire point state and written row bounds, 12 banks
// -----------------------------------------------------------------------------

// The merge stage's window unit and the WB stage's acknowledgment search,
// connected as in the pipeline: the search reads the WB retire point, base
// group and offset, takes the banks passed from the window unit, and gives the
// window unit the ahead slot's new retire point. The stored and forwarded rows
// are left free.
module window_near_check #(
    parameter int BANKS = 12
) (
    input  logic                   initialise,
    input  logic                   take_ahead,
    input  logic [BANKS-1:0]       full,
    input  logic [BANKS-1:0][5:0]  first_zero,
    input  logic [25:0]            wb_base,
    input  logic [21:0]            wb_base_group_next,
    input  logic [3:0]             wb_offset,
    input  logic                   forwarded,
    input  logic [31:0]            forward_ack,
    input  logic [25:0]            forward_base,
    input  logic [3:0]             forward_offset,
    input  logic [31:0]            stored_ack,
    input  logic [25:0]            stored_base,
    input  logic [3:0]             stored_offset,
    input  logic [25:0]            word_low,
    input  logic [21:0]            word_low_group_below,
    input  logic [21:0]            word_low_group_two_below,
    input  logic [25:0]            word_high,
    input  logic [21:0]            word_high_group_below,
    input  logic [21:0]            word_high_group_two_below,
    input  logic                   finish_high
);

    logic [BANKS-1:0] passed;
    logic [BANKS-1:0] clear_word;
    logic [BANKS-1:0] set_low;
    logic [BANKS-1:0] set_high;
    logic [BANKS-1:0] low_bank;
    logic [BANKS-1:0] high_bank;
    logic [BANKS-1:0] start_bank;
    logic [BANKS-1:0] end_bank;
    logic [25:0]      new_base;
    logic [21:0]      new_base_group_next;
    logic [3:0]       new_offset;
    logic [25:0]      ack_word;
    logic [21:0]      ack_word_group_next;
    logic [3:0]       ack_offset;
    logic [31:0]      ack;

    sack_offset_window #(
        .BANKS (BANKS)
    ) window (
        .initialise                 (initialise),
        .take_ahead                 (take_ahead),
        .ahead_full                 (full),
        .ahead_base                 (wb_base),
        .ahead_offset               (wb_offset),
        .ahead_ack_word             (ack_word),
        .ahead_ack_group_next       (ack_word_group_next),
        .ahead_ack_offset           (ack_offset),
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
        .ahead_passed               (passed),
        .clear_word                 (clear_word),
        .set_low                    (set_low),
        .set_high                   (set_high),
        .low_bank                   (low_bank),
        .high_bank                  (high_bank),
        .start_bank                 (start_bank),
        .end_bank                   (end_bank),
        .new_base                   (new_base),
        .new_base_group_next        (new_base_group_next),
        .new_offset                 (new_offset)
    );

    sack_offset_ack_search #(
        .BANKS (BANKS)
    ) search (
        .base                (wb_base),
        .base_group_next     (wb_base_group_next),
        .offset              (wb_offset),
        .full                (full),
        .passed              (passed),
        .first_zero          (first_zero),
        .ack_word            (ack_word),
        .ack_word_group_next (ack_word_group_next),
        .ack_offset          (ack_offset),
        .ack                 (ack)
    );

    // If the WB state holds its base group and a bank number, the row that
    // the slot writes and forwards holds a window 0 to 12 words above its
    // retire point and a bank number, and the next WB state holds its base
    // group and a bank number again, whatever the stored and forwarded rows.
    always_comb begin
        assume (wb_base_group_next == wb_base[25:4] + 22'd1);
        assume (wb_offset < 4'(BANKS));
        assert (ack[31:6] == ack_word
                && ack[31:6] - wb_base <= 26'd12
                && ack_offset < 4'(BANKS)
                && ack_word_group_next == ack_word[25:4] + 22'd1
                && new_base_group_next == new_base[25:4] + 22'd1
                && new_offset < 4'(BANKS));
    end

endmodule
