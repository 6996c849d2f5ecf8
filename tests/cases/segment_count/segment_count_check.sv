// -----------------------------------------------------------------------------
// segment_count_check.sv : segment counts as written against a changed copy
// -----------------------------------------------------------------------------

module segment_count_check (
    input  logic [31:0] first,
    input  logic [6:0]  length,
    input  logic [31:0] ack
);

    logic [6:0] duplicate [2];
    logic [6:0] beyond [2];

    sack_segment_count written (
        .first     (first),
        .length    (length),
        .ack       (ack),
        .duplicate (duplicate[0]),
        .beyond    (beyond[0])
    );

    sack_segment_count_changed changed (
        .first     (first),
        .length    (length),
        .ack       (ack),
        .duplicate (duplicate[1]),
        .beyond    (beyond[1])
    );

    always_comb begin
        assert (duplicate[0] == duplicate[1]);
        assert (beyond[0] == beyond[1]);
    end

endmodule
