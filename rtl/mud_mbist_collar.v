// ============================================================================
// mud_mbist_collar.v  BIST port registers and compare for one macro
// ============================================================================

module mud_mbist_collar #(
    parameter WIDTH     = 64,
    parameter ADDR_BITS = 6
) (
    input  wire                  clk,
    input  wire                  rst_n,

    // request from the march controller
    input  wire                  req_en,
    input  wire                  req_write,
    input  wire                  req_read,
    input  wire [ADDR_BITS-1:0]  req_addr,
    input  wire                  req_even,
    input  wire                  req_odd,
    input  wire                  clear,

    // BIST port of the macro
    output wire                  bist_en,
    output wire                  bist_write,
    output wire                  bist_read,
    output wire [ADDR_BITS-1:0]  bist_addr,
    output wire [WIDTH-1:0]      bist_din,

    // capture register of the macro and result
    input  wire [WIDTH-1:0]      rdata,
    output wire                  fail
);

    // ------------------------------------------------------------------
    // port registers
    // ------------------------------------------------------------------
    // Every collar keeps its own registers, placed beside its macro, so
    // synthesis must not merge them with the equal ones of other collars.
    reg                  en;
    reg                  write;
    reg                  read;
    reg  [ADDR_BITS-1:0] addr;
    reg                  even;
    reg                  odd;

    // No asynchronous reset here, so rst_n during a march changes no macro
    // input between edges. The access already at the pins is made on the
    // next edge, and the BIST enable stays one cycle longer than the last
    // access, which keeps the datasheet's free cycle around the switch.
    (* keep *)
    always @(posedge clk) begin
        en    <= req_en | (en & (write | read));
        write <= req_write;
        read  <= req_read;
    end

    (* keep *)
    always @(posedge clk) begin
        if (req_write | req_read) begin
            addr <= req_addr;
            even <= req_even;
            odd  <= req_odd;
        end
    end

    assign bist_en    = en;
    assign bist_write = write;
    assign bist_read  = read;
    assign bist_addr  = addr;
    assign bist_din   = {(WIDTH/2){odd, even}};

    // ------------------------------------------------------------------
    // compare
    // ------------------------------------------------------------------
    // The macro reads on the edge after the port registers load and the
    // capture register on the next, so the word is compared two cycles
    // after the read leaves these registers.
    reg             read_macro;
    reg             read_capture;
    reg  [1:0]      expect_macro;
    reg  [1:0]      expect_capture;
    reg             failed;
    wire [WIDTH-1:0] expect_word;

    (* keep *)
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_macro   <= 1'b0;
            read_capture <= 1'b0;
        end else begin
            read_macro   <= read;
            read_capture <= read_macro;
        end
    end

    (* keep *)
    always @(posedge clk) begin
        if (read)
            expect_macro <= {odd, even};
        if (read_macro)
            expect_capture <= expect_macro;
    end

    assign expect_word = {(WIDTH/2){expect_capture}};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            failed <= 1'b0;
        else if (clear)
            failed <= 1'b0;
        else if (read_capture & (rdata != expect_word))
            failed <= 1'b1;
    end

    assign fail = failed;

endmodule
