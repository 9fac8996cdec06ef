// Synchronizer model with random capture delay
module synchronizer #(
    parameter int WIDTH = 1
) (
    input  logic             clock,
    input  logic             reset_n,
    input  logic [WIDTH-1:0] data_in,
    output logic [WIDTH-1:0] data_out
);

    // A bit whose last change lies within WINDOW before the edge is taken one
    // edge late at random, as a first stage that resolves to the old value would.
    localparam longint WINDOW = 3000;

    logic [WIDTH-1:0] stage1;
    logic [WIDTH-1:0] held;
    logic [WIDTH-1:0] recent;
    logic [WIDTH-1:0] late;
    longint           changed_at;

    initial begin
        held       = '0;
        recent     = '0;
        changed_at = -WINDOW - 1;
    end

    always @(data_in) begin
        recent     = data_in ^ held;
        held       = data_in;
        changed_at = $time;
    end

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            stage1   <= '0;
            data_out <= '0;
        end else begin
            late = ($time - changed_at <= WINDOW) ? (WIDTH'($urandom) & recent) : '0;
            stage1   <= (data_in & ~late) | (stage1 & late);
            data_out <= stage1;
        end
    end

endmodule
