// Store stream that reads the result buffer in word order and sends two increments a word.
module zap_seq_store (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        start,      // the update has landed its last word
    input  logic        start_act,
    output logic        active,     // increments remain to be sent
    output logic        reading,    // the store still reads its buffer

    // BUFFER READ PORT
    output logic        rd_valid,
    output logic [7:0]  rd_index,
    input  logic [63:0] rd_data,    // three cycles after the request

    // STORE STREAM
    output logic        st_valid,
    input  logic        st_ready,
    output logic        st_act,
    output logic [8:0]  st_wedge,
    output logic [31:0] st_data
);

    localparam int DEPTH = 2;
    localparam int LATENCY = 3;

    logic [8:0]            read_count;
    logic [LATENCY-1:0]    in_flight;
    logic [1:0]            flight_count;
    logic [1:0]            fill;
    logic [DEPTH-1:0][63:0] queue;
    logic                  write_slot;
    logic                  read_slot;
    logic                  odd;
    logic [8:0]            next_wedge;
    logic                  take;
    logic                  load;
    logic                  pop;
    logic                  push;
    logic                  last;

    // READ REQUESTS
    // A read is issued only when its word has a free queue entry on arrival.
    assign flight_count = 2'(in_flight[0]) + 2'(in_flight[1]) + 2'(in_flight[2]);
    assign rd_valid = active && !read_count[8] && ({1'b0, fill} + {1'b0, flight_count}) < 3'(DEPTH);
    assign rd_index = read_count[7:0];
    assign reading = active && (!read_count[8] || in_flight != '0);

    assign push = in_flight[LATENCY-1];
    assign take = !st_valid || st_ready;
    assign load = take && fill != 2'd0;
    assign pop = load && odd;
    assign last = st_valid && st_ready && st_wedge == 9'd511;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            st_act <= 1'b0;
            read_count <= 9'd0;
            in_flight <= '0;
        end else begin
            if (start) begin
                active <= 1'b1;
                st_act <= start_act;
                read_count <= 9'd0;
            end else if (last) begin
                active <= 1'b0;
            end
            if (rd_valid)
                read_count <= read_count + 9'd1;
            in_flight <= {in_flight[LATENCY-2:0], rd_valid};
        end
    end

    // WORD QUEUE
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill <= 2'd0;
            write_slot <= 1'b0;
            read_slot <= 1'b0;
        end else begin
            fill <= fill + 2'(push) - 2'(pop);
            if (push)
                write_slot <= !write_slot;
            if (pop)
                read_slot <= !read_slot;
        end
    end

    always_ff @(posedge clk) begin
        if (push)
            queue[write_slot] <= rd_data;
    end

    // OUTPUT REGISTER
    // Wedge 2n is the real part of word n and wedge 2n + 1 its imaginary part.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            st_valid <= 1'b0;
            st_wedge <= 9'd0;
            next_wedge <= 9'd0;
            odd <= 1'b0;
        end else begin
            if (start) begin
                next_wedge <= 9'd0;
                odd <= 1'b0;
            end else if (load) begin
                next_wedge <= next_wedge + 9'd1;
                odd <= !odd;
            end
            if (load) begin
                st_valid <= 1'b1;
                st_wedge <= next_wedge;
            end else if (st_ready) begin
                st_valid <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (load)
            st_data <= odd ? queue[read_slot][31:0] : queue[read_slot][63:32];
    end

endmodule
