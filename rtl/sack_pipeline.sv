// ============================================================================
// sack_pipeline.sv : scoreboard pipeline from bitmap read to ACK
// ============================================================================

module sack_pipeline (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         stall,
    input  logic         in_valid,
    input  logic [1:0]   in_kind,
    input  logic [6:0]   in_conn,
    input  logic [31:0]  in_first,
    input  logic [6:0]   in_length,
    output logic         ack_push,
    output logic [319:0] ack_entry,
    output logic         done_valid,
    output logic         done_read,
    output logic [31:0]  read_ack,
    output logic [31:0]  read_count0,
    output logic [31:0]  read_count1,
    output logic [31:0]  read_count2,
    output logic [31:0]  read_count3,
    output logic         busy
);

    localparam logic [1:0] KIND_RANGE = 2'd0;
    localparam logic [1:0] KIND_MALFORMED = 2'd1;
    localparam logic [1:0] KIND_INITIALISE = 2'd2;
    localparam logic [1:0] KIND_READ = 2'd3;
    localparam logic [63:0] ALL_ONES = {64{1'b1}};

    // Bitmap banks
    // SACK_BANKS is given only below 16 banks, where the banks follow the
    // per-connection offset. Without it the pipeline has 16 banks, each
    // holding the words of its own low four index bits.
`ifdef SACK_BANKS
    localparam int BANKS = `SACK_BANKS;
`else
    localparam int BANKS = 16;
`endif

    logic advance;

    assign advance = ~stall;

    // ------------------------------------------------------------------------
    // RD stage
    // ------------------------------------------------------------------------

    logic        rd_valid;
    logic        rd_clk;
    logic [1:0]  rd_kind;
    logic [6:0]  rd_conn;
    logic [31:0] rd_first;
    logic [6:0]  rd_length;

    sack_clock_gate rd_gate (
        .clk         (clk),
        .enable      (advance & in_valid),
        .test_enable (scan_en),
        .gated_clk   (rd_clk)
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            rd_valid <= 1'b0;
        end else if (advance) begin
            rd_valid <= in_valid;
        end
    end

    always_ff @(posedge rd_clk) begin
        rd_kind <= in_kind;
        rd_conn <= in_conn;
        rd_first <= in_first;
        rd_length <= in_length;
    end

    // Mask build
    logic [5:0]  rd_start_bit;
    logic [6:0]  rd_span;
    logic [63:0] rd_mask_low;
    logic [63:0] rd_mask_high;
    logic [25:0] rd_word_low;
    logic [25:0] rd_word_high;
    logic [21:0] rd_word_low_group_below;
    logic [21:0] rd_word_low_group_two_below;
    logic [21:0] rd_word_high_group_below;
    logic [21:0] rd_word_high_group_two_below;
    logic [31:0] rd_finish;

    assign rd_start_bit = rd_first[5:0];
    assign rd_span = {1'b0, rd_start_bit} + rd_length;
    assign rd_word_low = rd_first[31:6];
    assign rd_word_high = rd_word_low + 26'd1;
    assign rd_word_low_group_below = rd_word_low[25:4] - 22'd1;
    assign rd_word_low_group_two_below = rd_word_low[25:4] - 22'd2;
    assign rd_word_high_group_below = rd_word_high[25:4] - 22'd1;
    assign rd_word_high_group_two_below = rd_word_high[25:4] - 22'd2;
    assign rd_finish = rd_first + {25'd0, rd_length};

    // An initialisation sets the bits of its base word below the base, which
    // lie below the new acknowledgment, so that the word can become full.
    always_comb begin
        case (rd_kind)
            KIND_RANGE: begin
                rd_mask_low = (ALL_ONES << rd_start_bit) & (rd_span[6] ? ALL_ONES : ~(ALL_ONES << rd_span[5:0]));
                rd_mask_high = (rd_span[6] && rd_span[5:0] != 6'd0) ? ~(ALL_ONES << rd_span[5:0]) : '0;
            end
            KIND_INITIALISE: begin
                rd_mask_low = ~(ALL_ONES << rd_start_bit);
                rd_mask_high = '0;
            end
            default: begin
                rd_mask_low = '0;
                rd_mask_high = '0;
            end
        endcase
    end

    // Hazard compare
    logic [4:1]  rd_ahead;
    logic        mg_valid;
    logic [6:0]  mg_conn;
    logic        wb_valid;
    logic [6:0]  wb_conn;
    logic        rb_valid;
    logic [6:0]  rb_conn;
    logic        ag_valid;
    logic [6:0]  ag_conn;

    sack_hazard hazard (
        .conn           (rd_conn),
        .merge_valid    (mg_valid),
        .merge_conn     (mg_conn),
        .reduce_valid   (wb_valid),
        .reduce_conn    (wb_conn),
        .boundary_valid (rb_valid),
        .boundary_conn  (rb_conn),
        .ageing_valid   (ag_valid),
        .ageing_conn    (ag_conn),
        .ahead          (rd_ahead)
    );

    // Context 0 read
    logic [63:0] context0_read;
    logic [63:0] context0_write;

    sram_1r1w_128x64 context0 (
        .clk           (clk),
        .scan_en       (scan_en),
        .read_enable   (rd_valid & advance),
        .read_address  (rd_conn),
        .read_data     (context0_read),
        .write_enable  (ag_valid & advance),
        .write_address (ag_conn),
        .write_data    (context0_write)
    );

    // ------------------------------------------------------------------------
    // MG stage
    // ------------------------------------------------------------------------

    logic        mg_clk;
    logic [1:0]  mg_kind;
    logic [31:0] mg_first;
    logic [6:0]  mg_length;
    logic [31:0] mg_finish;
    logic [63:0] mg_mask_low;
    logic [63:0] mg_mask_high;
    logic [25:0] mg_word_low;
    logic [25:0] mg_word_high;
    logic [21:0] mg_word_low_group_below;
    logic [21:0] mg_word_low_group_two_below;
    logic [21:0] mg_word_high_group_below;
    logic [21:0] mg_word_high_group_two_below;
    logic [BANKS-1:0] mg_low_bank;
    logic [BANKS-1:0] mg_high_bank;
    logic [4:1]  mg_ahead;

    sack_clock_gate mg_gate (
        .clk         (clk),
        .enable      (advance & rd_valid),
        .test_enable (scan_en),
        .gated_clk   (mg_clk)
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            mg_valid <= 1'b0;
        end else if (advance) begin
            mg_valid <= rd_valid;
        end
    end

    always_ff @(posedge mg_clk) begin
        mg_kind <= rd_kind;
        mg_conn <= rd_conn;
        mg_first <= rd_first;
        mg_length <= rd_length;
        mg_finish <= rd_finish;
        mg_mask_low <= rd_mask_low;
        mg_mask_high <= rd_mask_high;
        mg_word_low <= rd_word_low;
        mg_word_high <= rd_word_high;
        mg_word_low_group_below <= rd_word_low_group_below;
        mg_word_low_group_two_below <= rd_word_low_group_two_below;
        mg_word_high_group_below <= rd_word_high_group_below;
        mg_word_high_group_two_below <= rd_word_high_group_two_below;
`ifndef SACK_BANKS
        mg_low_bank <= 16'd1 << rd_word_low[3:0];
        mg_high_bank <= 16'd1 << rd_word_high[3:0];
`endif
    end

    // Kept apart from the bank slices' copies of bit 1 below, which would
    // otherwise take over its window and WB loads.
    (* keep *)
    always_ff @(posedge mg_clk) begin
        mg_ahead <= rd_ahead;
    end

    // Acknowledgment and retire point of the stored row
    logic [31:0] rb_ack;
    logic [25:0] rb_base;
    logic [31:0] ag_ack;
    logic [25:0] ag_base;
    logic [31:0] fm_ack;
    logic [25:0] fm_base;
    logic        mg_forwarded;
    logic [31:0] mg_forward_ack;
    logic [25:0] mg_forward_base;
    logic [31:0] mg_memory_ack;
`ifdef SACK_BANKS
    logic [3:0]  wb_offset;
    logic [3:0]  rb_offset;
    logic [3:0]  ag_offset;
    logic [3:0]  fm_offset;
    logic [3:0]  mg_forward_offset;
`endif

    // A slot two to four ahead gives the window from its register, and the
    // context 0 read is taken only where none is in flight.
    assign mg_forwarded = mg_ahead[2] | mg_ahead[3] | mg_ahead[4];

    always_comb begin
        if (mg_ahead[2]) begin
            mg_forward_ack = rb_ack;
            mg_forward_base = rb_base;
        end else if (mg_ahead[3]) begin
            mg_forward_ack = ag_ack;
            mg_forward_base = ag_base;
        end else begin
            mg_forward_ack = fm_ack;
            mg_forward_base = fm_base;
        end
    end

    assign mg_memory_ack = mg_forwarded ? mg_forward_ack : context0_read[31:0];
`ifdef SACK_BANKS

    // Bank offset of the forwarded retire point
    always_comb begin
        if (mg_ahead[2]) begin
            mg_forward_offset = rb_offset;
        end else if (mg_ahead[3]) begin
            mg_forward_offset = ag_offset;
        end else begin
            mg_forward_offset = fm_offset;
        end
    end
`endif

    // Retirement and window top
    logic [BANKS-1:0]       slice_full;
    logic [BANKS-1:0][5:0]  slice_first_zero;
    logic [BANKS-1:0]       slice_end_has_zero;
    logic [BANKS-1:0][5:0]  slice_end_first_zero;
    logic [BANKS-1:0]       slice_start_has_zero;
    logic [BANKS-1:0][5:0]  slice_start_last_zero;
    logic [25:0]            wb_base;
    logic [25:0]            wb_ack_word;
    logic [21:0]            wb_base_group_next;
    logic [21:0]            wb_ack_word_group_next;
    logic [BANKS-1:0]       wb_passed;
    logic [BANKS-1:0]       mg_clear_word;
    logic [BANKS-1:0]       mg_set_low;
    logic [BANKS-1:0]       mg_set_high;
    logic [25:0]            mg_new_base;
    logic [21:0]            mg_new_base_group_next;

`ifdef SACK_BANKS
    logic [3:0]             wb_ack_offset;
    logic [BANKS-1:0]       mg_start_bank;
    logic [BANKS-1:0]       mg_end_bank;
    logic [3:0]             mg_new_offset;

    sack_offset_window #(
        .BANKS (BANKS)
    ) window (
        .initialise           (mg_kind == KIND_INITIALISE),
        .take_ahead           (mg_ahead[1]),
        .ahead_full           (slice_full),
        .ahead_base           (wb_base),
        .ahead_offset         (wb_offset),
        .ahead_ack_word       (wb_ack_word),
        .ahead_ack_group_next (wb_ack_word_group_next),
        .ahead_ack_offset     (wb_ack_offset),
        .forwarded            (mg_forwarded),
        .forward_ack          (mg_forward_ack),
        .forward_base         (mg_forward_base),
        .forward_offset       (mg_forward_offset),
        .stored_ack           (context0_read[31:0]),
        .stored_base          (context0_read[57:32]),
        .stored_offset        (context0_read[61:58]),
        .word_low                  (mg_word_low),
        .word_low_group_below      (mg_word_low_group_below),
        .word_low_group_two_below  (mg_word_low_group_two_below),
        .word_high                 (mg_word_high),
        .word_high_group_below     (mg_word_high_group_below),
        .word_high_group_two_below (mg_word_high_group_two_below),
        .finish_high          (mg_finish[6] ^ mg_first[6]),
        .ahead_passed         (wb_passed),
        .clear_word           (mg_clear_word),
        .set_low              (mg_set_low),
        .set_high             (mg_set_high),
        .low_bank             (mg_low_bank),
        .high_bank            (mg_high_bank),
        .start_bank           (mg_start_bank),
        .end_bank             (mg_end_bank),
        .new_base             (mg_new_base),
        .new_base_group_next  (mg_new_base_group_next),
        .new_offset           (mg_new_offset)
    );
`else
    sack_window window (
        .initialise     (mg_kind == KIND_INITIALISE),
        .take_ahead     (mg_ahead[1]),
        .ahead_full     (slice_full),
        .ahead_base     (wb_base),
        .ahead_ack_word (wb_ack_word),
        .ahead_ack_group_next (wb_ack_word_group_next),
        .forwarded      (mg_forwarded),
        .forward_ack    (mg_forward_ack),
        .forward_base   (mg_forward_base),
        .stored_ack     (context0_read[31:0]),
        .stored_base    (context0_read[57:32]),
        .word_low                  (mg_word_low),
        .word_low_group_below      (mg_word_low_group_below),
        .word_low_group_two_below  (mg_word_low_group_two_below),
        .word_high                 (mg_word_high),
        .word_high_group_below     (mg_word_high_group_below),
        .word_high_group_two_below (mg_word_high_group_two_below),
        .low_bank       (mg_low_bank),
        .high_bank      (mg_high_bank),
        .ahead_passed   (wb_passed),
        .clear_word     (mg_clear_word),
        .set_low        (mg_set_low),
        .set_high       (mg_set_high),
        .new_base       (mg_new_base),
        .new_base_group_next (mg_new_base_group_next)
    );
`endif

    // Bank slices
    logic        mg_mask_low_full;
    logic        mg_mask_high_full;

    assign mg_mask_low_full = &mg_mask_low;
    assign mg_mask_high_full = &mg_mask_high;

    logic [BANKS-1:0] wb_start_bank;
    logic [63:0]      wb_below_start;
    logic [BANKS-1:0] wb_end_bank;
    logic [63:0]      wb_below_end;

    // Each slice takes its own copy of the take-ahead flag from RD, so that
    // each copy can be placed next to the slice's 64 merge muxes. The keep
    // attribute must sit on the process, because Yosys opt_merge joins the
    // equal flops again when it is on the signal only.
    for (genvar bank = 0; bank < BANKS; bank++) begin : slice
        logic mg_take_ahead;

        (* keep *)
        always_ff @(posedge mg_clk) begin
            mg_take_ahead <= rd_ahead[1];
        end

        sack_bank_slice bitmap (
            .clk             (clk),
            .scan_en         (scan_en),
            .advance         (advance),
            .read_valid      (rd_valid),
            .read_conn       (rd_conn),
            .merge_valid     (mg_valid),
            .merge_conn      (mg_conn),
            .take_ahead      (mg_take_ahead),
            .clear_word      (mg_clear_word[bank]),
            .set_low         (mg_set_low[bank]),
            .set_high        (mg_set_high[bank]),
            .low_here        (mg_low_bank[bank]),
            .high_here       (mg_high_bank[bank]),
            .mask_low        (mg_mask_low),
            .mask_high       (mg_mask_high),
            .mask_low_full   (mg_mask_low_full),
            .mask_high_full  (mg_mask_high_full),
            .start_here      (wb_start_bank[bank]),
            .below_start     (wb_below_start),
            .end_here        (wb_end_bank[bank]),
            .below_end       (wb_below_end),
            .row_word        (),
            .full            (slice_full[bank]),
            .first_zero      (slice_first_zero[bank]),
            .end_has_zero    (slice_end_has_zero[bank]),
            .end_first_zero  (slice_end_first_zero[bank]),
            .start_has_zero  (slice_start_has_zero[bank]),
            .start_last_zero (slice_start_last_zero[bank])
        );
    end

    // ------------------------------------------------------------------------
    // WB stage
    // ------------------------------------------------------------------------

    logic        wb_clk;
    logic [1:0]  wb_kind;
    logic [31:0] wb_first;
    logic [6:0]  wb_length;
    logic [31:0] wb_finish;
    logic [31:0] wb_ack_memory;
    logic        wb_after_ahead;

    sack_clock_gate wb_gate (
        .clk         (clk),
        .enable      (advance & mg_valid),
        .test_enable (scan_en),
        .gated_clk   (wb_clk)
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            wb_valid <= 1'b0;
        end else if (advance) begin
            wb_valid <= mg_valid;
        end
    end

    always_ff @(posedge wb_clk) begin
        wb_kind <= mg_kind;
        wb_conn <= mg_conn;
        wb_first <= mg_first;
        wb_length <= mg_length;
        wb_finish <= mg_finish;
        wb_base <= mg_new_base;
        wb_base_group_next <= mg_new_base_group_next;
        wb_ack_memory <= mg_memory_ack;
        wb_after_ahead <= mg_ahead[1];
`ifdef SACK_BANKS
        wb_offset <= mg_new_offset;
        wb_start_bank <= mg_start_bank;
        wb_below_start <= ~(ALL_ONES << mg_first[5:0]);
        wb_end_bank <= mg_end_bank;
        wb_below_end <= ~(ALL_ONES << mg_finish[5:0]);
`else
        wb_start_bank <= 16'd1 << mg_first[9:6];
        wb_below_start <= ~(ALL_ONES << mg_first[5:0]);
        wb_end_bank <= 16'd1 << mg_finish[9:6];
        wb_below_end <= ~(ALL_ONES << mg_finish[5:0]);
`endif
    end

    // Acknowledgment search
    logic [31:0] wb_ack;
    logic [31:0] wb_ack_before;

`ifdef SACK_BANKS
    sack_offset_ack_search #(
        .BANKS (BANKS)
    ) ack_search (
        .base                (wb_base),
        .base_group_next     (wb_base_group_next),
        .offset              (wb_offset),
        .full                (slice_full),
        .passed              (wb_passed),
        .first_zero          (slice_first_zero),
        .ack_word            (wb_ack_word),
        .ack_word_group_next (wb_ack_word_group_next),
        .ack_offset          (wb_ack_offset),
        .ack                 (wb_ack)
    );
`else
    sack_ack_search ack_search (
        .base       (wb_base),
        .base_group_next (wb_base_group_next),
        .full       (slice_full),
        .passed     (wb_passed),
        .first_zero (slice_first_zero),
        .ack_word   (wb_ack_word),
        .ack_word_group_next (wb_ack_word_group_next),
        .ack        (wb_ack)
    );
`endif

    // The slot directly ahead has just found its acknowledgment
    assign wb_ack_before = wb_after_ahead ? rb_ack : wb_ack_memory;

    // ------------------------------------------------------------------------
    // RB stage
    // ------------------------------------------------------------------------

    logic              rb_clk;
    logic [1:0]        rb_kind;
    logic [31:0]       rb_first;
    logic [6:0]        rb_length;
    logic [31:0]       rb_finish;
    logic [31:0]       rb_ack_before;
    logic [BANKS-1:0]       rb_start_has_zero;
    logic [BANKS-1:0][5:0]  rb_start_last_zero;
    logic [BANKS-1:0]       rb_end_has_zero;
    logic [BANKS-1:0][5:0]  rb_end_first_zero;
    logic [21:0]       rb_base_group_next;
    logic [21:0]       rb_first_group_before;
    logic [21:0]       rb_first_group_after;
    logic [21:0]       rb_finish_group_after;

    sack_clock_gate rb_gate (
        .clk         (clk),
        .enable      (advance & wb_valid),
        .test_enable (scan_en),
        .gated_clk   (rb_clk)
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            rb_valid <= 1'b0;
        end else if (advance) begin
            rb_valid <= wb_valid;
        end
    end

    always_ff @(posedge rb_clk) begin
        rb_kind <= wb_kind;
        rb_conn <= wb_conn;
        rb_first <= wb_first;
        rb_length <= wb_length;
        rb_finish <= wb_finish;
        rb_base <= wb_base;
        rb_ack <= wb_ack;
        rb_ack_before <= wb_ack_before;
        rb_start_has_zero <= slice_start_has_zero;
        rb_start_last_zero <= slice_start_last_zero;
        rb_end_has_zero <= slice_end_has_zero;
        rb_end_first_zero <= slice_end_first_zero;
    end

    // Block edge groups
    // The run search selects among the start and end groups and their
    // neighbours late in RB, so the neighbours are formed here from the WB
    // registers.
    always_ff @(posedge rb_clk) begin
        rb_base_group_next <= wb_base_group_next;
        rb_first_group_before <= wb_first[31:10] - 22'd1;
        rb_first_group_after <= wb_first[31:10] + 22'd1;
        rb_finish_group_after <= wb_finish[31:10] + 22'd1;
    end

    // Run boundary
    logic        rb_block_valid;
    logic [31:0] rb_block_left;
    logic [31:0] rb_block_right;

`ifdef SACK_BANKS
    logic [BANKS-1:0] rb_start_bank;
    logic [BANKS-1:0] rb_end_bank;

    always_ff @(posedge rb_clk) begin
        rb_offset <= wb_offset;
        rb_start_bank <= wb_start_bank;
        rb_end_bank <= wb_end_bank;
    end

    sack_offset_run_search #(
        .BANKS (BANKS)
    ) run_search (
        .is_range        (rb_kind == KIND_RANGE),
        .base            (rb_base),
        .base_group_next (rb_base_group_next),
        .offset          (rb_offset),
        .ack             (rb_ack),
        .first           (rb_first),
        .finish          (rb_finish),
        .start_bank      (rb_start_bank),
        .end_bank        (rb_end_bank),
        .start_has_zero  (rb_start_has_zero),
        .start_last_zero (rb_start_last_zero),
        .end_has_zero    (rb_end_has_zero),
        .end_first_zero  (rb_end_first_zero),
        .block_valid     (rb_block_valid),
        .block_left      (rb_block_left),
        .block_right     (rb_block_right)
    );
`else
    sack_run_search run_search (
        .is_range        (rb_kind == KIND_RANGE),
        .base            (rb_base),
        .base_group_next (rb_base_group_next),
        .ack             (rb_ack),
        .first           (rb_first),
        .finish          (rb_finish),
        .first_group_before (rb_first_group_before),
        .first_group_after  (rb_first_group_after),
        .finish_group_after (rb_finish_group_after),
        .start_has_zero  (rb_start_has_zero),
        .start_last_zero (rb_start_last_zero),
        .end_has_zero    (rb_end_has_zero),
        .end_first_zero  (rb_end_first_zero),
        .block_valid     (rb_block_valid),
        .block_left      (rb_block_left),
        .block_right     (rb_block_right)
    );
`endif

    // Segment counts
    logic [6:0]  rb_duplicate;
    logic [6:0]  rb_beyond;

    sack_segment_count segment_count (
        .first     (rb_first),
        .length    (rb_length),
        .ack       (rb_ack_before),
        .duplicate (rb_duplicate),
        .beyond    (rb_beyond)
    );

    // Context 1 to 4 read
    logic [63:0] context1_read;
    logic [63:0] context2_read;
    logic [63:0] context3_read;
    logic [63:0] context4_read;
    logic [63:0] context1_write;
    logic [63:0] context2_write;
    logic [63:0] context3_write;
    logic [63:0] context4_write;

    sram_1r1w_128x64 context1 (
        .clk           (clk),
        .scan_en       (scan_en),
        .read_enable   (rb_valid & advance),
        .read_address  (rb_conn),
        .read_data     (context1_read),
        .write_enable  (ag_valid & advance),
        .write_address (ag_conn),
        .write_data    (context1_write)
    );

    sram_1r1w_128x64 context2 (
        .clk           (clk),
        .scan_en       (scan_en),
        .read_enable   (rb_valid & advance),
        .read_address  (rb_conn),
        .read_data     (context2_read),
        .write_enable  (ag_valid & advance),
        .write_address (ag_conn),
        .write_data    (context2_write)
    );

    sram_1r1w_128x64 context3 (
        .clk           (clk),
        .scan_en       (scan_en),
        .read_enable   (rb_valid & advance),
        .read_address  (rb_conn),
        .read_data     (context3_read),
        .write_enable  (ag_valid & advance),
        .write_address (ag_conn),
        .write_data    (context3_write)
    );

    sram_1r1w_128x64 context4 (
        .clk           (clk),
        .scan_en       (scan_en),
        .read_enable   (rb_valid & advance),
        .read_address  (rb_conn),
        .read_data     (context4_read),
        .write_enable  (ag_valid & advance),
        .write_address (ag_conn),
        .write_data    (context4_write)
    );

    // ------------------------------------------------------------------------
    // AG stage
    // ------------------------------------------------------------------------

    logic        ag_clk;
    logic [1:0]  ag_kind;
    logic        ag_new_valid;
    logic [31:0] ag_new_left;
    logic [31:0] ag_new_right;
    logic        ag_forward;
    logic [6:0]  ag_duplicate;
    logic [6:0]  ag_beyond;
    logic        fm_valid;
    logic [6:0]  fm_conn;

    sack_clock_gate ag_gate (
        .clk         (clk),
        .enable      (advance & rb_valid),
        .test_enable (scan_en),
        .gated_clk   (ag_clk)
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ag_valid <= 1'b0;
        end else if (advance) begin
            ag_valid <= rb_valid;
        end
    end

    always_ff @(posedge ag_clk) begin
        ag_kind <= rb_kind;
        ag_conn <= rb_conn;
        ag_base <= rb_base;
        ag_ack <= rb_ack;
        ag_new_valid <= rb_block_valid;
        ag_new_left <= rb_block_left;
        ag_new_right <= rb_block_right;
        ag_forward <= ag_valid & (ag_conn == rb_conn);
        ag_duplicate <= rb_duplicate;
        ag_beyond <= rb_beyond;
    end

    // List and counters from the slot directly ahead or from memory
    logic [2:0]        fm_stored_count;
    logic [3:0][10:0]  fm_stored_left;
    logic [3:0][10:0]  fm_stored_right;
    logic [31:0]       fm_count0;
    logic [31:0]       fm_count1;
    logic [31:0]       fm_count2;
    logic [31:0]       fm_count3;
    logic [2:0]        ag_old_count;
    logic [3:0][10:0]  ag_old_left;
    logic [3:0][10:0]  ag_old_right;
    logic [31:0]       ag_old_count0;
    logic [31:0]       ag_old_count1;
    logic [31:0]       ag_old_count2;
    logic [31:0]       ag_old_count3;

    always_comb begin
        if (ag_kind == KIND_INITIALISE) begin
            ag_old_count = 3'd0;
            ag_old_left = '0;
            ag_old_right = '0;
        end else if (ag_forward) begin
            ag_old_count = fm_stored_count;
            ag_old_left = fm_stored_left;
            ag_old_right = fm_stored_right;
        end else begin
            ag_old_count = context1_read[2:0];
            ag_old_left = {context2_read[32:22], context2_read[10:0], context1_read[35:25], context1_read[13:3]};
            ag_old_right = {context2_read[43:33], context2_read[21:11], context1_read[46:36], context1_read[24:14]};
        end
    end

    always_comb begin
        if (ag_kind == KIND_INITIALISE) begin
            ag_old_count0 = '0;
            ag_old_count1 = '0;
            ag_old_count2 = '0;
            ag_old_count3 = '0;
        end else if (ag_forward) begin
            ag_old_count0 = fm_count0;
            ag_old_count1 = fm_count1;
            ag_old_count2 = fm_count2;
            ag_old_count3 = fm_count3;
        end else begin
            ag_old_count0 = context3_read[31:0];
            ag_old_count1 = context3_read[63:32];
            ag_old_count2 = context4_read[31:0];
            ag_old_count3 = context4_read[63:32];
        end
    end

    // List ageing
    logic [2:0]        ag_aged_count;
    logic [3:0][10:0]  ag_aged_left;
    logic [3:0][10:0]  ag_aged_right;
    logic [2:0]        ag_stored_count;
    logic [3:0][10:0]  ag_stored_left;
    logic [3:0][10:0]  ag_stored_right;

    sack_ageing ageing (
        .ack          (ag_ack),
        .old_count    (ag_old_count),
        .old_left     (ag_old_left),
        .old_right    (ag_old_right),
        .new_valid    (ag_new_valid),
        .new_left     (ag_new_left[10:0]),
        .new_right    (ag_new_right[10:0]),
        .aged_count   (ag_aged_count),
        .aged_left    (ag_aged_left),
        .aged_right   (ag_aged_right),
        .stored_count (ag_stored_count),
        .stored_left  (ag_stored_left),
        .stored_right (ag_stored_right)
    );

    // Counters
    // The old counts arrive late from the context 3 and 4 read, so every
    // increment is written as the carry of a log-depth AND prefix (Kogge-Stone)
    // XORed into the count. The segment counts add their seven bits below and
    // increment the bits above by the carry out of that add.
    function automatic logic [31:0] increment_carry(input logic [31:0] value);
        logic [31:0] prefix;
        prefix = value;
        for (int span = 1; span < 32; span = span * 2) begin
            for (int index = 31; index >= span; index--) begin
                prefix[index] = prefix[index] & prefix[index - span];
            end
        end
        increment_carry = {prefix[30:0], 1'b1};
    endfunction

    function automatic logic [31:0] add_segments(input logic [31:0] count, input logic [6:0] segments);
        logic [7:0]  low;
        logic [31:0] carry;
        low = {1'b0, count[6:0]} + {1'b0, segments};
        carry = increment_carry({count[31:7], 7'h7f});
        add_segments = {count[31:7] ^ (carry[31:7] & {25{low[7]}}), low[6:0]};
    endfunction

    logic        ag_is_range;
    logic        ag_is_malformed;
    logic [31:0] ag_count0;
    logic [31:0] ag_count1;
    logic [31:0] ag_count2;
    logic [31:0] ag_count3;

    assign ag_is_range = ag_kind == KIND_RANGE;
    assign ag_is_malformed = ag_kind == KIND_MALFORMED;
    assign ag_count0 = ag_old_count0 ^ (increment_carry(ag_old_count0) & {32{ag_is_range | ag_is_malformed}});
    assign ag_count1 = add_segments(ag_old_count1, ag_duplicate & {7{ag_is_range}});
    assign ag_count2 = add_segments(ag_old_count2, ag_beyond & {7{ag_is_range}});
    assign ag_count3 = ag_old_count3 ^ (increment_carry(ag_old_count3) & {32{ag_is_malformed}});

`ifdef SACK_BANKS
    // Bank offset in AG
    always_ff @(posedge ag_clk) begin
        ag_offset <= rb_offset;
    end

    // Context write
    assign context0_write = {2'd0, ag_offset, ag_base, ag_ack};
`else
    // Context write
    assign context0_write = {6'd0, ag_base, ag_ack};
`endif
    assign context1_write = {17'd0, ag_stored_right[1], ag_stored_left[1], ag_stored_right[0], ag_stored_left[0], ag_stored_count};
    assign context2_write = {20'd0, ag_stored_right[3], ag_stored_left[3], ag_stored_right[2], ag_stored_left[2]};
    assign context3_write = {ag_count1, ag_count0};
    assign context4_write = {ag_count3, ag_count2};

    // ------------------------------------------------------------------------
    // FMT stage
    // ------------------------------------------------------------------------

    logic             fm_clk;
    logic [1:0]       fm_kind;
    logic             fm_new_valid;
    logic [31:0]      fm_new_left;
    logic [31:0]      fm_new_right;
    logic [2:0]       fm_aged_count;
    logic [3:0][10:0] fm_aged_left;
    logic [3:0][10:0] fm_aged_right;
    logic [20:0]      fm_ack_upper_next;

    sack_clock_gate fm_gate (
        .clk         (clk),
        .enable      (advance & ag_valid),
        .test_enable (scan_en),
        .gated_clk   (fm_clk)
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fm_valid <= 1'b0;
        end else if (advance) begin
            fm_valid <= ag_valid;
        end
    end

    always_ff @(posedge fm_clk) begin
        fm_kind <= ag_kind;
        fm_conn <= ag_conn;
        fm_ack <= ag_ack;
        fm_base <= ag_base;
        fm_new_valid <= ag_new_valid;
        fm_new_left <= ag_new_left;
        fm_new_right <= ag_new_right;
        fm_aged_count <= ag_aged_count;
        fm_aged_left <= ag_aged_left;
        fm_aged_right <= ag_aged_right;
        fm_stored_count <= ag_stored_count;
        fm_stored_left <= ag_stored_left;
        fm_stored_right <= ag_stored_right;
        fm_count0 <= ag_count0;
        fm_count1 <= ag_count1;
        fm_count2 <= ag_count2;
        fm_count3 <= ag_count3;
    end

`ifdef SACK_BANKS
    // Bank offset in FMT
    always_ff @(posedge fm_clk) begin
        fm_offset <= ag_offset;
    end

`endif
    // Edge expansion increment
    // The increment of the acknowledgment's upper bits is taken from the AG
    // register, so that the edge select in FMT meets only the 11-bit compares.
    always_ff @(posedge fm_clk) begin
        fm_ack_upper_next <= ag_ack[31:11] + 21'd1;
    end

    // ACK assembly
    sack_format format (
        .conn       (fm_conn),
        .ack        (fm_ack),
        .ack_upper_next (fm_ack_upper_next),
        .new_valid  (fm_new_valid),
        .new_left   (fm_new_left),
        .new_right  (fm_new_right),
        .aged_count (fm_aged_count),
        .aged_left  (fm_aged_left),
        .aged_right (fm_aged_right),
        .ack_entry  (ack_entry)
    );

    assign ack_push = advance & fm_valid & ~fm_kind[1];
    assign done_valid = advance & fm_valid & fm_kind[1];
    assign done_read = fm_kind == KIND_READ;
    assign read_ack = fm_ack;
    assign read_count0 = fm_count0;
    assign read_count1 = fm_count1;
    assign read_count2 = fm_count2;
    assign read_count3 = fm_count3;
    assign busy = rd_valid | mg_valid | wb_valid | rb_valid | ag_valid | fm_valid;

endmodule
