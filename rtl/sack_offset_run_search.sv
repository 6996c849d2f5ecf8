// ============================================================================
// sack_offset_run_search.sv : run-boundary search under a bank offset
// ============================================================================

module sack_offset_run_search #(
    parameter int BANKS = 12
) (
    input  logic                   is_range,
    input  logic [25:0]            base,
    input  logic [21:0]            base_group_next,
    input  logic [3:0]             offset,
    input  logic [31:0]            ack,
    input  logic [31:0]            first,
    input  logic [31:0]            finish,
    input  logic [BANKS-1:0]       start_bank,
    input  logic [BANKS-1:0]       end_bank,
    input  logic [BANKS-1:0]       start_has_zero,
    input  logic [BANKS-1:0][5:0]  start_last_zero,
    input  logic [BANKS-1:0]       end_has_zero,
    input  logic [BANKS-1:0][5:0]  end_first_zero,
    output logic                   block_valid,
    output logic [31:0]            block_left,
    output logic [31:0]            block_right
);

    logic [BANKS-1:0][3:0] distance;
    logic [BANKS-1:0][4:0] word_sum;
    logic [4:0]            top_sum;
    logic [31:0]           top;
    logic [31:0]           first_offset;
    logic [31:0]           top_offset;

    // Distance of each bank from the offset bank
    // Bank b holds word base + distance, and the low four bits of that word
    // with their carry come from the registered base ahead of the searches.
    always_comb begin
        for (int bank = 0; bank < BANKS; bank++) begin
            distance[bank] = (4'(bank) >= offset) ? 4'(bank) - offset : 4'(bank) + 4'(BANKS) - offset;
            word_sum[bank] = {1'b0, base[3:0]} + {1'b0, distance[bank]};
        end
    end

    // Window top and block presence
    assign top_sum = {1'b0, base[3:0]} + 5'(BANKS);
    assign top = {top_sum[4] ? base_group_next : base[25:4], top_sum[3:0], 6'd0};
    assign first_offset = first - ack;
    assign top_offset = top - ack;
    assign block_valid = is_range & (first_offset[31:11] == 21'd0) & (first_offset[10:0] != 11'd0) & (first_offset[10:0] < top_offset[10:0]);

    // Left edge: last zero below the range start
    // The acknowledgment lies below the start and is a zero, so the search
    // always ends inside the window, at the largest distance not above the
    // start word's.
    logic [3:0]             start_distance;
    logic [BANKS-1:0]       left_candidate;
    logic [BANKS-1:0]       left_select;
    logic [BANKS-1:0][10:0] left_value;
    logic [10:0]            left_low;

    always_comb begin
        start_distance = 4'd0;
        for (int bank = 0; bank < BANKS; bank++) begin
            start_distance = start_distance | ({4{start_bank[bank]}} & distance[bank]);
        end
    end

    always_comb begin
        for (int bank = 0; bank < BANKS; bank++) begin
            left_candidate[bank] = start_has_zero[bank] & (distance[bank] <= start_distance);
            left_value[bank] = {word_sum[bank], start_last_zero[bank]} + 11'd1;
        end
    end

    always_comb begin
        for (int bank = 0; bank < BANKS; bank++) begin
            left_select[bank] = left_candidate[bank];
            for (int other = 0; other < BANKS; other++) begin
                if (other != bank) begin
                    left_select[bank] = left_select[bank] & ~(left_candidate[other] & (distance[other] > distance[bank]));
                end
            end
        end
    end

    always_comb begin
        left_low = 11'd0;
        for (int bank = 0; bank < BANKS; bank++) begin
            left_low = left_low | ({11{left_select[bank]}} & left_value[bank]);
        end
    end

    assign block_left = {left_low[10] ? base_group_next : base[25:4], left_low[9:0]};

    // Right edge: first zero at or after the range end, capped at the top
    // The range end lies in the window when its word is 0 to 15 words above
    // the base by the group tests and its low four bits are less than the
    // bank count above the base's.
    logic [3:0]             end_distance;
    logic [3:0]             finish_distance;
    logic                   finish_same_group;
    logic                   finish_next_group;
    logic                   finish_inside;
    logic [BANKS-1:0]       right_candidate;
    logic [BANKS-1:0]       right_select;
    logic                   right_any;
    logic [10:0]            right_low;
    logic [31:0]            right_found;

    assign finish_same_group = (finish[31:10] == base[25:4]) & (finish[9:6] >= base[3:0]);
    assign finish_next_group = (finish[31:10] == base_group_next) & (finish[9:6] < base[3:0]);
    assign finish_distance = finish[9:6] - base[3:0];
    assign finish_inside = (finish_same_group | finish_next_group) & (finish_distance < 4'(BANKS));

    always_comb begin
        end_distance = 4'd0;
        for (int bank = 0; bank < BANKS; bank++) begin
            end_distance = end_distance | ({4{end_bank[bank]}} & distance[bank]);
        end
    end

    always_comb begin
        for (int bank = 0; bank < BANKS; bank++) begin
            right_candidate[bank] = end_has_zero[bank] & (distance[bank] >= end_distance);
        end
    end

    always_comb begin
        for (int bank = 0; bank < BANKS; bank++) begin
            right_select[bank] = right_candidate[bank];
            for (int other = 0; other < BANKS; other++) begin
                if (other != bank) begin
                    right_select[bank] = right_select[bank] & ~(right_candidate[other] & (distance[other] < distance[bank]));
                end
            end
        end
    end

    always_comb begin
        right_low = 11'd0;
        for (int bank = 0; bank < BANKS; bank++) begin
            right_low = right_low | ({11{right_select[bank]}} & {word_sum[bank], end_first_zero[bank]});
        end
    end

    assign right_any = |right_candidate;
    assign right_found = {right_low[10] ? base_group_next : base[25:4], right_low[9:0]};
    assign block_right = (~finish_inside | ~right_any) ? top : right_found;

endmodule
