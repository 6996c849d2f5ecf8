// -----------------------------------------------------------------------------
// bubble_forward_check.sv : context 0 forward from a bubble in AG
// -----------------------------------------------------------------------------

module bubble_forward_check (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        stall,
    input  logic        in_valid,
    input  logic [1:0]  in_kind,
    input  logic [6:0]  in_conn,
    input  logic [31:0] in_first,
    input  logic [6:0]  in_length,
    input  logic        dsack_enable,
    input  logic [6:0]  tracked
);

    localparam logic [1:0] KIND_RANGE      = 2'd0;
    localparam logic [1:0] KIND_INITIALISE = 2'd2;

    // Bitmap banks and context 0 bits
`ifdef SACK_BANKS
    localparam int BANKS = `SACK_BANKS;
    localparam int WORD  = 62;
`else
    localparam int BANKS = 16;
    localparam int WORD  = 58;
`endif

    (* gclk *) logic step;

    // Clock, tracked connection and first reset
    // The tracked connection is free but fixed, so the word model below
    // stands for any one connection.
    logic       clk_before;
    logic [6:0] tracked_before;
    logic       started = 1'b0;

    always_ff @(posedge step) begin
        clk_before     <= clk;
        tracked_before <= tracked;
    end

    always_ff @(posedge clk) begin
        started <= 1'b1;
    end

    always_comb begin
        assume (clk == !clk_before);
        assume (tracked == tracked_before);
        if (!started)
            assume (!rst_n);
    end

    sack_pipeline pipeline (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (1'b0),
        .stall       (stall),
`ifdef DSACK
        .dsack_enable (dsack_enable),
`endif
        .in_valid    (in_valid),
        .in_kind     (in_kind),
        .in_conn     (in_conn),
        .in_first    (in_first),
        .in_length   (in_length),
        .ack_push    (),
        .ack_entry   (),
        .done_valid  (),
        .done_read   (),
        .read_ack    (),
        .read_count0 (),
        .read_count1 (),
        .read_count2 (),
        .read_count3 (),
        .busy        ()
    );

    // AG loaded since reset
    // A slot that enters AG on a reset edge is never valid and never
    // written to context 0, so it does not count.
    logic loaded = 1'b0;

    always_ff @(posedge clk) begin
        if (!rst_n)
            loaded <= 1'b0;
        else if (!stall && pipeline.rb_valid)
            loaded <= 1'b1;
    end

    // Sweep after reset
    // The control sweeps all 128 connections after a core reset. The first
    // slot taken reaches AG on the fourth advancing edge after it, so at
    // most five slots are taken before then, all of them sweep slots.
`ifndef ANY_KIND
    always_comb begin
        if (!loaded && in_valid)
            assume (in_kind == KIND_INITIALISE);
    end
`endif

    // Context 0 word of the tracked connection
    // Every other word reads as a free value. A read on the edge of a write
    // to the same word returns the old data, as in the register file model.
    logic [WORD-1:0] stored;
    logic            read_tracked;
    logic [WORD-1:0] read_word;

    always_ff @(posedge clk) begin
        if (pipeline.context0.write_enable && pipeline.context0.write_address == tracked)
            stored <= pipeline.context0.write_data[WORD-1:0];
        if (pipeline.context0.read_enable) begin
            read_tracked <= pipeline.context0.read_address == tracked;
            read_word <= stored;
        end
    end

    always_comb begin
        if (read_tracked)
            assume (pipeline.context0.read_data[WORD-1:0] == read_word);
    end

    // Changed hazard compare, taken into MG as the pipeline takes its own
    logic [4:1] changed_ahead;
    logic [4:1] mg_changed_ahead;
    logic       mg_loaded;

    sack_hazard_mutant changed_hazard (
        .conn           (pipeline.rd_conn),
        .merge_valid    (pipeline.mg_valid),
        .merge_conn     (pipeline.mg_conn),
        .reduce_valid   (pipeline.wb_valid),
        .reduce_conn    (pipeline.wb_conn),
        .boundary_valid (pipeline.rb_valid),
        .boundary_conn  (pipeline.rb_conn),
        .ageing_valid   (pipeline.ag_valid),
        .ageing_conn    (pipeline.ag_conn),
        .ahead          (changed_ahead)
    );

    always_ff @(posedge clk) begin
        if (pipeline.rd_valid && !stall) begin
            mg_changed_ahead <= changed_ahead;
            mg_loaded <= loaded;
        end
    end

    // MG stage with the changed select
    logic        changed_forwarded;
    logic [31:0] changed_forward_ack;
    logic [25:0] changed_forward_base;
    logic [31:0] changed_memory_ack;
    logic [BANKS-1:0] changed_passed;
    logic [BANKS-1:0] changed_clear_word;
    logic [BANKS-1:0] changed_set_low;
    logic [BANKS-1:0] changed_set_high;
    logic [25:0]      changed_new_base;
    logic [21:0]      changed_new_base_group_next;

    assign changed_forwarded = mg_changed_ahead[2] | mg_changed_ahead[3] | mg_changed_ahead[4];

    always_comb begin
        if (mg_changed_ahead[2]) begin
            changed_forward_ack = pipeline.rb_ack;
            changed_forward_base = pipeline.rb_base;
        end else if (mg_changed_ahead[3]) begin
            changed_forward_ack = pipeline.ag_ack;
            changed_forward_base = pipeline.ag_base;
        end else begin
            changed_forward_ack = pipeline.fm_ack;
            changed_forward_base = pipeline.fm_base;
        end
    end

    assign changed_memory_ack = changed_forwarded ? changed_forward_ack : pipeline.context0_read[31:0];

`ifdef SACK_BANKS
    // Offset select and window under the bank offset
    logic [3:0]       changed_forward_offset;
    logic [BANKS-1:0] changed_low_bank;
    logic [BANKS-1:0] changed_high_bank;
    logic [BANKS-1:0] changed_start_bank;
    logic [BANKS-1:0] changed_end_bank;
    logic [3:0]       changed_new_offset;

    always_comb begin
        if (mg_changed_ahead[2])
            changed_forward_offset = pipeline.rb_offset;
        else if (mg_changed_ahead[3])
            changed_forward_offset = pipeline.ag_offset;
        else
            changed_forward_offset = pipeline.fm_offset;
    end

    sack_offset_window #(
        .BANKS (BANKS)
    ) changed_window (
        .initialise                (pipeline.mg_kind == KIND_INITIALISE),
        .take_ahead                (mg_changed_ahead[1]),
        .ahead_full                (pipeline.slice_full),
        .ahead_base                (pipeline.wb_base),
        .ahead_offset              (pipeline.wb_offset),
        .ahead_ack_word            (pipeline.wb_ack_word),
        .ahead_ack_group_next      (pipeline.wb_ack_word_group_next),
        .ahead_ack_offset          (pipeline.wb_ack_offset),
        .forwarded                 (changed_forwarded),
        .forward_ack               (changed_forward_ack),
        .forward_base              (changed_forward_base),
        .forward_offset            (changed_forward_offset),
        .stored_ack                (pipeline.context0_read[31:0]),
        .stored_base               (pipeline.context0_read[57:32]),
        .stored_offset             (pipeline.context0_read[61:58]),
        .word_low                  (pipeline.mg_word_low),
        .word_low_group_below      (pipeline.mg_word_low_group_below),
        .word_low_group_two_below  (pipeline.mg_word_low_group_two_below),
        .word_high                 (pipeline.mg_word_high),
        .word_high_group_below     (pipeline.mg_word_high_group_below),
        .word_high_group_two_below (pipeline.mg_word_high_group_two_below),
        .finish_high               (pipeline.mg_finish[6] ^ pipeline.mg_first[6]),
        .ahead_passed              (changed_passed),
        .clear_word                (changed_clear_word),
        .set_low                   (changed_set_low),
        .set_high                  (changed_set_high),
        .low_bank                  (changed_low_bank),
        .high_bank                 (changed_high_bank),
        .start_bank                (changed_start_bank),
        .end_bank                  (changed_end_bank),
        .new_base                  (changed_new_base),
        .new_base_group_next       (changed_new_base_group_next),
        .new_offset                (changed_new_offset)
    );
`else
    sack_window changed_window (
        .initialise                (pipeline.mg_kind == KIND_INITIALISE),
        .take_ahead                (mg_changed_ahead[1]),
        .ahead_full                (pipeline.slice_full),
        .ahead_base                (pipeline.wb_base),
        .ahead_ack_word            (pipeline.wb_ack_word),
        .ahead_ack_group_next      (pipeline.wb_ack_word_group_next),
        .forwarded                 (changed_forwarded),
        .forward_ack               (changed_forward_ack),
        .forward_base              (changed_forward_base),
        .stored_ack                (pipeline.context0_read[31:0]),
        .stored_base               (pipeline.context0_read[57:32]),
        .word_low                  (pipeline.mg_word_low),
        .word_low_group_below      (pipeline.mg_word_low_group_below),
        .word_low_group_two_below  (pipeline.mg_word_low_group_two_below),
        .word_high                 (pipeline.mg_word_high),
        .word_high_group_below     (pipeline.mg_word_high_group_below),
        .word_high_group_two_below (pipeline.mg_word_high_group_two_below),
        .low_bank                  (pipeline.mg_low_bank),
        .high_bank                 (pipeline.mg_high_bank),
        .ahead_passed              (changed_passed),
        .clear_word                (changed_clear_word),
        .set_low                   (changed_set_low),
        .set_high                  (changed_set_high),
        .new_base                  (changed_new_base),
        .new_base_group_next       (changed_new_base_group_next)
    );
`endif

    // Forward and stored row agree
    // Every reader of the MG results is gated by mg_valid. The memory
    // acknowledgment of an initialisation reaches only the segment counts,
    // which an initialisation does not add, so it is not compared.
    always_comb begin
        if (started) begin
            // Hazard select of both
            if (pipeline.mg_valid)
                assert (mg_changed_ahead[3:1] == pipeline.mg_ahead[3:1] && (mg_changed_ahead[4] || !pipeline.mg_ahead[4]));

            // AG and FMT registers behind a bubble
            assert (!pipeline.ag_valid || loaded);
            if (loaded && !pipeline.ag_valid) begin
                assert (pipeline.fm_ack == pipeline.ag_ack && pipeline.fm_base == pipeline.ag_base);
`ifdef SACK_BANKS
                assert (pipeline.fm_offset == pipeline.ag_offset);
`endif
                if (pipeline.context0.write_address == tracked)
                    assert (stored == pipeline.context0.write_data[WORD-1:0]);
            end

            // Kinds taken before AG is loaded
`ifndef ANY_KIND
            if (pipeline.rd_valid && pipeline.rd_kind != KIND_INITIALISE)
                assert (loaded);
            if (pipeline.mg_valid && pipeline.mg_kind != KIND_INITIALISE)
                assert (mg_loaded);
`endif

            // Stored row read behind a bubble
            if (pipeline.mg_valid && pipeline.mg_conn == tracked && mg_loaded
                    && mg_changed_ahead[4] && !pipeline.mg_ahead[4])
`ifdef SACK_BANKS
                assert (read_tracked && read_word == {pipeline.fm_offset, pipeline.fm_base, pipeline.fm_ack});
`else
                assert (read_tracked && read_word == {pipeline.fm_base, pipeline.fm_ack});
`endif

            // MG results
            if (pipeline.mg_valid && pipeline.mg_conn == tracked) begin
                assert (changed_passed == pipeline.wb_passed && changed_clear_word == pipeline.mg_clear_word
                        && changed_set_low == pipeline.mg_set_low && changed_set_high == pipeline.mg_set_high
                        && changed_new_base == pipeline.mg_new_base
                        && changed_new_base_group_next == pipeline.mg_new_base_group_next);
`ifdef SACK_BANKS
                assert (changed_low_bank == pipeline.mg_low_bank && changed_high_bank == pipeline.mg_high_bank
                        && changed_start_bank == pipeline.mg_start_bank && changed_end_bank == pipeline.mg_end_bank
                        && changed_new_offset == pipeline.mg_new_offset);
`endif
                if (pipeline.mg_kind != KIND_INITIALISE)
                    assert (changed_memory_ack == pipeline.mg_memory_ack);
            end
        end
    end

    // Range of the tracked connection behind a bubble in AG
    always_comb begin
        cover (started && pipeline.mg_valid && pipeline.mg_kind == KIND_RANGE && pipeline.mg_conn == tracked
               && mg_changed_ahead[4] && !pipeline.mg_ahead[4] && read_tracked);
    end

endmodule
