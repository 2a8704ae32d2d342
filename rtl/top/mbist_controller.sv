// March C- controller for all macros

module mbist_controller (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            test_mode,
    input  logic            start,
    input  logic            quiet,
    output logic            owns,
    output logic            done,
    output logic [15:0]     cycles,
    output logic [4:0]      bist_en,
    output logic [4:0]      bist_men,
    output logic [4:0]      bist_wen,
    output logic [4:0]      bist_ren,
    output logic [4:0][7:0] bist_addr,
    output logic [4:0]      bist_data,
    output logic [4:0]      bist_clear
);

    typedef enum logic [2:0] {
        IDLE,
        SETTLE,
        ENABLE,
        MARCH,
        DISABLE,
        DRAIN
    } state_t;

    state_t     state;
    logic [2:0] element;
    logic [7:0] address;
    logic       phase;
    logic [1:0] count;

    logic       single;
    logic       write_op;
    logic       descending;
    logic       last_op;
    logic       command_en;
    logic       command_men;
    logic       command_wen;
    logic       command_ren;
    logic [7:0] command_addr;
    logic       command_data;
    logic       command_clock;
    logic       reset_done;

    // Decode the march element: w0, r0 w1, r1 w0, down r0 w1, down r1 w0, r0
    always_comb begin
        single = (element == 3'd0) | (element == 3'd5);
        write_op = (element == 3'd0) | (~single & phase);
        descending = (element == 3'd3) | (element == 3'd4);
        last_op = (element == 3'd5) & (address == 8'hFF);
    end

    // Form the next command, with a quiet cycle each side of an enable change
    always_comb begin
        command_en = (state == ENABLE) | (state == MARCH) | (state == DISABLE);
        command_men = state == MARCH;
        command_wen = command_men & write_op;
        command_ren = command_men & ~write_op;
        command_addr = descending ? ~address : address;
        if (write_op) begin
            command_data = (element == 3'd1) | (element == 3'd3);
        end else begin
            command_data = (element == 3'd2) | (element == 3'd4);
        end
    end

    // Sequence the run
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            element <= 3'd0;
            address <= 8'd0;
            phase <= 1'b0;
            count <= 2'd0;
        end else begin
            case (state)
                IDLE: begin
                    if (start) begin
                        state <= SETTLE;
                        count <= 2'd0;
                    end
                end
                // Wait for four quiet cycles. A start is taken only with the lanes disabled and idle, also in
                // the cycle before, and the packer empty, and the enables stay 0 while BIST owns the macros, so
                // the four cycles follow the start at once.
                SETTLE: begin
                    if (!quiet) begin
                        count <= 2'd0;
                    end else if (count == 2'd3) begin
                        state <= ENABLE;
                    end else begin
                        count <= count + 2'd1;
                    end
                end
                ENABLE: begin
                    state <= MARCH;
                    element <= 3'd0;
                    address <= 8'd0;
                    phase <= 1'b0;
                end
                MARCH: begin
                    if (single | phase) begin
                        phase <= 1'b0;
                        address <= address + 8'd1;
                        if (address == 8'hFF) begin
                            element <= element + 3'd1;
                        end
                        if (last_op) begin
                            state <= DISABLE;
                        end
                    end else begin
                        phase <= 1'b1;
                    end
                end
                DISABLE: begin
                    state <= DRAIN;
                    count <= 2'd0;
                end
                // Drain until the last compare has reached the flags and the enable has been low two cycles
                default: begin
                    count <= count + 2'd1;
                    if (count == 2'd3) begin
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    // Hold the macros from the start until two cycles after their enable falls
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            owns <= 1'b0;
            cycles <= '0;
        end else begin
            if (start) begin
                owns <= 1'b1;
            end else if (done) begin
                owns <= 1'b0;
            end
            if (start) begin
                cycles <= '0;
            end else if (owns) begin
                cycles <= cycles + 16'd1;
            end
        end
    end

    assign done = (state == DRAIN) & (count == 2'd3);

    // Open the gates through reset
    // A simulation that starts with rst_n already low sees no falling edge, so the gated registers take their reset
    // only at an edge that their gate passes. The flag keeps every gate open until the first edge after reset.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reset_done <= 1'b0;
        end else begin
            reset_done <= 1'b1;
        end
    end

    // Register the commands once for each lane and once for the buffer
    // The commands hold while the controller is idle, so their registers are clocked only during a run.
    clock_gate u_command_gate (
        .clk        (clk),
        .enable     (owns | !reset_done),
        .test_enable(test_mode),
        .gated_clk  (command_clock)
    );

    always_ff @(posedge command_clock or negedge rst_n) begin
        if (!rst_n) begin
            bist_en <= '0;
            bist_men <= '0;
            bist_wen <= '0;
            bist_ren <= '0;
            bist_addr <= '0;
            bist_data <= '0;
        end else begin
            bist_en <= {5{command_en}};
            bist_men <= {5{command_men}};
            bist_wen <= {5{command_wen}};
            bist_ren <= {5{command_ren}};
            bist_addr <= {5{command_addr}};
            bist_data <= {5{command_data}};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_clear <= '0;
        end else begin
            bist_clear <= {5{start}};
        end
    end

endmodule
