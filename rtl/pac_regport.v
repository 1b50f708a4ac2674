// ============================================================================
// pac_regport.v : register port handshake across clock domains
// ============================================================================

module pac_regport (
    // register port, reg_clk
    input  wire        reg_clk,
    input  wire        rst_reg_n,
    input  wire        core_rst_seen_n,
    input  wire        reg_req,
    input  wire        reg_write,
    input  wire [7:0]  reg_addr,
    input  wire [31:0] reg_wdata,
    output wire [31:0] reg_rdata,
    output wire        reg_ack,

    // register file access, clk
    input  wire        clk,
    input  wire        rst_n,
    output wire        acc_req,
    output wire        acc_write,
    output wire [7:0]  acc_addr,
    output wire [31:0] acc_wdata,
    input  wire [31:0] acc_rdata
);

    // ========================================================================
    // reg_clk side
    // ========================================================================

    reg        port_ready;
    reg        req_level;
    reg        ack_out;
    reg        hold_write;
    reg [7:0]  hold_addr;
    reg [31:0] hold_wdata;
    reg [31:0] hold_rdata;

    wire       ack_level;
    wire       ack_seen;
    wire       request_start;
    wire       request_answer;
    wire       request_done;

    pac_sync u_ack_sync (
        .clk   (reg_clk),
        .rst_n (rst_reg_n),
        .d     (ack_level),
        .q     (ack_seen)
    );

    assign request_start  = port_ready & reg_req & ~req_level & ~ack_out & ~ack_seen;
    assign request_answer = req_level & ack_seen;
    assign request_done   = ack_out & ~reg_req & ~ack_seen;

    // The core reset reaches this side only through ack_out and through the
    // acknowledge synchronizer, so every other flop here decides on clean
    // levels. An answer that meets the core reset drops the request level
    // without an acknowledge, and the access starts again from the held
    // request once the core's stale acknowledge has cleared.
    always @(posedge reg_clk or negedge rst_reg_n) begin
        if (!rst_reg_n) begin
            port_ready <= 1'b0;
            req_level  <= 1'b0;
            ack_out    <= 1'b0;
        end else begin
            port_ready <= 1'b1;
            if (request_start) begin
                req_level <= 1'b1;
            end else if (request_answer) begin
                req_level <= 1'b0;
            end
            if (request_answer & core_rst_seen_n) begin
                ack_out <= 1'b1;
            end else if (request_done) begin
                ack_out <= 1'b0;
            end
        end
    end

    // Holding registers have no reset. They load only on request_start,
    // which port_ready keeps low during reg_rst_n, so a reset never alters
    // an address or data word that the core may be reading.
    always @(posedge reg_clk) begin
        if (request_start) begin
            hold_write <= reg_write;
            hold_addr  <= reg_addr;
            hold_wdata <= reg_wdata;
        end
    end

    // acc_rdata changes only on an access, and no access starts before
    // req_level has fallen, so it is stable when sampled here.
    always @(posedge reg_clk) begin
        if (request_answer) begin
            hold_rdata <= acc_rdata;
        end
    end

    assign reg_ack   = ack_out;
    assign reg_rdata = hold_rdata & {32{ack_out}};

    // ========================================================================
    // clk side
    // ========================================================================

    reg  access;
    reg  ack_hold;
    wire req_seen;

    pac_sync u_req_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (req_level),
        .q     (req_seen)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access   <= 1'b0;
            ack_hold <= 1'b0;
        end else begin
            access   <= req_seen & ~access & ~ack_hold;
            ack_hold <= access | (ack_hold & req_seen);
        end
    end

    assign ack_level = ack_hold;

    // The holding registers cross as quasi-static data, qualified by req_seen.
    assign acc_req   = access;
    assign acc_write = hold_write;
    assign acc_addr  = hold_addr;
    assign acc_wdata = hold_wdata;

endmodule
