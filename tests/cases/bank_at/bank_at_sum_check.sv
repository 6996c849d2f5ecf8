// -----------------------------------------------------------------------------
// bank_at_sum_check.sv : sums at which the bank function mutant differs
// -----------------------------------------------------------------------------

module bank_at_sum_check #(
    parameter int BANKS = 12
) (
    input  logic [3:0] offset,
    input  logic [4:0] distance
);

    logic [3:0] bank;
    logic [3:0] mutant_bank;
    logic [5:0] sum;

    assign sum = {2'd0, offset} + {1'b0, distance};

    bank_at_unit #(
        .BANKS (BANKS)
    ) unit (
        .offset      (offset),
        .distance    (distance),
        .bank        (bank),
        .mutant_bank (mutant_bank)
    );

    always_comb begin
        assume (offset < 4'(BANKS));
        assert ((mutant_bank != bank) == (sum >= 6'(2 * BANKS) && sum < 6'(`EQUAL_FROM)));
    end

endmodule
