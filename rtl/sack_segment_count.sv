// ============================================================================
// sack_segment_count.sv : duplicate and beyond-window segment counts
// ============================================================================

module sack_segment_count (
    input  logic [31:0] first,
    input  logic [6:0]  length,
    input  logic [31:0] ack,
    output logic [6:0]  duplicate,
    output logic [6:0]  beyond
);

    logic [31:0] start_offset;
    logic [31:0] below_ack;
    logic [31:0] finish_offset;
    logic [10:0] window_offset;
    logic [31:0] window_room;
    logic [6:0]  accepted;

`ifdef SACK_BANKS
    localparam int BANKS = `SACK_BANKS;
`else
    localparam int BANKS = 16;
`endif

    // Offsets from the acknowledgment
    // Segments at 2^31 or more above the acknowledgment count as duplicates,
    // so a range can also cross that boundary from the far side.
    assign start_offset = first - ack;
    assign below_ack = ack - first;
    assign finish_offset = start_offset + {25'd0, length};
    assign window_offset = 11'(64 * BANKS) - {5'd0, ack[5:0]};
    assign window_room = {21'd0, window_offset} - start_offset;

    always_comb begin
        if (start_offset[31]) begin
            duplicate = (below_ack >= {25'd0, length}) ? length : below_ack[6:0];
            accepted = length - duplicate;
        end else begin
            duplicate = finish_offset[31] ? finish_offset[6:0] : 7'd0;
            if (start_offset >= {21'd0, window_offset}) begin
                accepted = 7'd0;
            end else if (window_room >= {25'd0, length}) begin
                accepted = length;
            end else begin
                accepted = window_room[6:0];
            end
        end
    end

    assign beyond = length - duplicate - accepted;

endmodule
