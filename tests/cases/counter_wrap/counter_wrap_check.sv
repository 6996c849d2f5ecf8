// -----------------------------------------------------------------------------
// counter_wrap_check.sv : connection counter updates against the plain sum
// -----------------------------------------------------------------------------

module counter_wrap_check (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        stall,
    input  logic        in_valid,
    input  logic [1:0]  in_kind,
    input  logic [6:0]  in_conn,
    input  logic [31:0] in_first,
    input  logic [6:0]  in_length
);

    sack_pipeline pipeline (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .stall       (stall),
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

    // Every register is free in the one-step proof, so the old counts, the
    // kind and the segment counts (all 128 values of 7 bits) take any value.
    logic        range;
    logic        malformed;
    logic [31:0] duplicate;
    logic [31:0] beyond;

    assign range     = pipeline.ag_kind == 2'd0;
    assign malformed = pipeline.ag_kind == 2'd1;
    assign duplicate = range ? {25'd0, pipeline.ag_duplicate} : 32'd0;
    assign beyond    = range ? {25'd0, pipeline.ag_beyond} : 32'd0;

    always_comb begin
        assert (pipeline.ag_count0 == pipeline.ag_old_count0 + {31'd0, range | malformed});
        assert (pipeline.ag_count1 == pipeline.ag_old_count1 + duplicate);
        assert (pipeline.ag_count2 == pipeline.ag_old_count2 + beyond);
        assert (pipeline.ag_count3 == pipeline.ag_old_count3 + {31'd0, malformed});
    end

endmodule
