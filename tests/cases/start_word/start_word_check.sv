// -----------------------------------------------------------------------------
// start_word_check.sv : run search start words after the merge, both copies
// -----------------------------------------------------------------------------

module start_word_check (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        stall,
    input  logic        in_valid,
    input  logic [1:0]  in_kind,
    input  logic [6:0]  in_conn,
    input  logic [31:0] in_first,
    input  logic [6:0]  in_length
);

    localparam logic [63:0] ALL_ONES = {64{1'b1}};

    `define PIPELINE_PORTS \
        .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .stall (stall), .in_valid (in_valid), \
        .in_kind (in_kind), .in_conn (in_conn), .in_first (in_first), .in_length (in_length), \
        .ack_push (), .ack_entry (), .done_valid (), .done_read (), .read_ack (), .read_count0 (), \
        .read_count1 (), .read_count2 (), .read_count3 (), .busy ()

    sack_pipeline written (`PIPELINE_PORTS);

    sack_pipeline_mutant mutant (`PIPELINE_PORTS);

    // Bank words of both copies
    logic [15:0][63:0] written_row;
    logic [15:0]       written_full;
    logic [15:0]       written_take_ahead;
    logic [15:0]       mutant_take_ahead;
    logic [15:0][63:0] mutant_row;
    logic [15:0]       written_row_full;

    for (genvar bank = 0; bank < 16; bank++) begin : banks
        assign written_row[bank] = written.slice[bank].bitmap.row_word;
        assign written_full[bank] = written.slice[bank].bitmap.full;
        assign written_row_full[bank] = &written_row[bank];
        assign written_take_ahead[bank] = written.slice[bank].mg_take_ahead;
        assign mutant_take_ahead[bank] = mutant.slice[bank].mg_take_ahead;
        assign mutant_row[bank] = mutant.slice[bank].bitmap.row_word;
    end

    // MG registers in the first step
    // Every register starts free. The MG registers are loaded together from
    // the RD functions of one slot, and the slot goes on to WB (advance and
    // the MG valid flag high).
    logic [31:0] first;
    logic [5:0]  start_bit;
    logic [6:0]  span;
    logic [63:0] mask_low;
    logic [63:0] mask_high;

    assign first = written.mg_first;
    assign start_bit = first[5:0];
    assign span = {1'b0, start_bit} + written.mg_length;

    always_comb begin
        case (written.mg_kind)
            2'd0: begin
                mask_low = (ALL_ONES << start_bit) & (span[6] ? ALL_ONES : ~(ALL_ONES << span[5:0]));
                mask_high = (span[6] && span[5:0] != 6'd0) ? ~(ALL_ONES << span[5:0]) : '0;
            end
            2'd2: begin
                mask_low = ~(ALL_ONES << start_bit);
                mask_high = '0;
            end
            default: begin
                mask_low = '0;
                mask_high = '0;
            end
        endcase
    end

    logic [25:0] word_high;

    assign word_high = first[31:6] + 26'd1;

    logic merge_step;

    always_comb begin
        merge_step = !stall && rst_n && written.mg_valid
            && written.mg_mask_low == mask_low && written.mg_mask_high == mask_high
            && written.mg_word_low == first[31:6] && written.mg_word_high == word_high
            && written.mg_word_low_group_below == first[31:10] - 22'd1
            && written.mg_word_low_group_two_below == first[31:10] - 22'd2
            && written.mg_word_high_group_below == word_high[25:4] - 22'd1
            && written.mg_word_high_group_two_below == word_high[25:4] - 22'd2
            && written.mg_low_bank == 16'd1 << first[9:6] && written.mg_high_bank == 16'd1 << word_high[3:0]
            && (written.mg_ahead & (written.mg_ahead - 4'd1)) == 4'd0 && written_take_ahead == {16{written.mg_ahead[1]}}
            && (written.mg_kind != 2'd0 || (written.mg_length != 7'd0 && written.mg_length <= 7'd64))
            && (!written.mg_ahead[1] || (written.wb_base_group_next == written.wb_base[25:4] + 22'd1
                                         && written_full == written_row_full));
    end

    // Both copies in the same state
    // The mutant differs only in the WB start mask and what is formed from
    // it, so every register that the merge and the acknowledgment search
    // read is equal. The register files are shared by the run script.
    logic same_state;

    always_comb begin
        same_state = mutant.mg_valid == written.mg_valid && mutant.mg_kind == written.mg_kind
            && mutant.mg_conn == written.mg_conn && mutant.mg_first == written.mg_first
            && mutant.mg_length == written.mg_length && mutant.mg_finish == written.mg_finish
            && mutant.mg_mask_low == written.mg_mask_low && mutant.mg_mask_high == written.mg_mask_high
            && mutant.mg_word_low == written.mg_word_low && mutant.mg_word_high == written.mg_word_high
            && mutant.mg_word_low_group_below == written.mg_word_low_group_below
            && mutant.mg_word_low_group_two_below == written.mg_word_low_group_two_below
            && mutant.mg_word_high_group_below == written.mg_word_high_group_below
            && mutant.mg_word_high_group_two_below == written.mg_word_high_group_two_below
            && mutant.mg_low_bank == written.mg_low_bank && mutant.mg_high_bank == written.mg_high_bank
            && mutant.mg_ahead == written.mg_ahead && mutant_take_ahead == written_take_ahead
            && mutant.wb_base == written.wb_base && mutant.wb_base_group_next == written.wb_base_group_next
            && mutant.rb_ack == written.rb_ack && mutant.rb_base == written.rb_base
            && mutant.ag_ack == written.ag_ack && mutant.ag_base == written.ag_base
            && mutant.fm_ack == written.fm_ack && mutant.fm_base == written.fm_base
            && mutant.slice_full == written.slice_full && mutant_row == written_row;
    end

    // Run search block flag of the WB slot in the second step
    logic block_valid;

    sack_run_search run_search (
        .is_range           (written.wb_kind == 2'd0),
        .base               (written.wb_base),
        .base_group_next    (written.wb_base_group_next),
        .ack                (written.wb_ack),
        .first              (written.wb_first),
        .finish             (written.wb_finish),
        .first_group_before (written.wb_first[31:10] - 22'd1),
        .first_group_after  (written.wb_first[31:10] + 22'd1),
        .finish_group_after (written.wb_finish[31:10] + 22'd1),
        .start_has_zero     (written.slice_start_has_zero),
        .start_last_zero    (written.slice_start_last_zero),
        .end_has_zero       (written.slice_end_has_zero),
        .end_first_zero     (written.slice_end_first_zero),
        .block_valid        (block_valid),
        .block_left         (),
        .block_right        ()
    );

    // The merge is taken in the first step and checked in the second
    logic checked;

    always_ff @(posedge clk) begin
        checked <= merge_step && same_state;
    end

    // The WB slot's group above the base and its full flags, which the slot
    // behind relies on when it takes the row from WB, hold in turn.
    always_comb begin
        if (checked)
            assert (written.wb_base_group_next == written.wb_base[25:4] + 22'd1 && written_full == written_row_full);
        if (checked && block_valid)
            assert (mutant.slice_start_has_zero == written.slice_start_has_zero
                    && mutant.slice_start_last_zero == written.slice_start_last_zero);
    end

endmodule
