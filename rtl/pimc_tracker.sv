// ---------------------------------------------------------------------------
// pimc_tracker.sv  PAST subspace tracker
// ---------------------------------------------------------------------------

module pimc_tracker (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         snap_valid,
    input  logic [2:0]   snap_index,
    input  logic [31:0]  snap_term,
    input  logic [31:0]  beta,
    input  logic [31:0]  inv_beta,
    input  logic [31:0]  p0,
    input  logic [31:0]  p_max,
    input  logic [31:0]  yy_min,
    input  logic [31:0]  den_min,
    input  logic         cmd_start,
    input  logic         cmd_stop,
    output logic         load_request,
    input  logic         load_valid,
    input  logic [2:0]   load_index,
    input  logic [127:0] load_word,
    output logic         write_valid,
    output logic [2:0]   write_index,
    output logic [127:0] write_word,
    output logic         flip_request,
    output logic         running,
    output logic         busy,
    output logic [15:0]  last_cycles,
    output logic         skipped,
    output logic         p_scaled
);

    // ---------------------------------------------------------------------------
    // Operations and schedule
    // ---------------------------------------------------------------------------

    typedef enum logic [3:0] {
        OP_NONE,
        OP_Y,
        OP_H,
        OP_DEN,
        OP_YY,
        OP_E,
        OP_G,
        OP_T,
        OP_P,
        OP_W
    } op_t;

    // One segment is a run of operations of one kind. The index selects the
    // direction j (Y), row i (H) or term k (E, W), and the position within
    // the segment selects the rest. A segment of single-operation sums (G, T,
    // P, W) has one result per cycle, the others one result per segment.
    localparam int SEGMENTS = 29;

    localparam logic [7:0] SEGMENT_START  [SEGMENTS] = '{
          1,   9,  17,  25,  36,  40,  44,  48,  52,  56,
         60,  64,  68,  72,  77,  81,  85,  95,  99, 109,
        113, 117, 121, 125, 129, 133, 137, 141, 145
    };
    localparam op_t        SEGMENT_KIND   [SEGMENTS] = '{
        OP_Y,   OP_Y,   OP_Y,   OP_Y,   OP_H,   OP_H,   OP_H,   OP_H,   OP_YY,  OP_DEN,
        OP_E,   OP_E,   OP_E,   OP_E,   OP_G,   OP_E,   OP_T,   OP_W,   OP_P,   OP_E,
        OP_W,   OP_E,   OP_W,   OP_E,   OP_W,   OP_W,   OP_W,   OP_W,   OP_W
    };
    localparam logic [2:0] SEGMENT_INDEX  [SEGMENTS] = '{
        0, 1, 2, 3, 0, 1, 2, 3, 0, 0,
        0, 1, 2, 3, 0, 4, 0, 0, 0, 5,
        1, 6, 2, 7, 3, 4, 5, 6, 7
    };
    localparam logic [3:0] SEGMENT_LENGTH [SEGMENTS] = '{
        8, 8, 8, 8, 4, 4, 4, 4, 4, 4,
        4, 4, 4, 4, 4, 4, 10, 4, 10, 4,
        4, 4, 4, 4, 4, 4, 4, 4, 4
    };

    // Upper entries of P, numbered row by row
    localparam logic [1:0] ENTRY_ROW    [10] = '{0, 0, 0, 0, 1, 1, 1, 2, 2, 3};
    localparam logic [1:0] ENTRY_COLUMN [10] = '{0, 1, 2, 3, 1, 2, 3, 2, 3, 3};
    localparam logic [9:0] DIAGONAL          = 10'b10_1001_0001;

    function automatic logic [3:0] entry_number(input logic [1:0] row, input logic [1:0] column);
        case ({row, column})
            4'b00_00: return 4'd0;
            4'b00_01: return 4'd1;
            4'b00_10: return 4'd2;
            4'b00_11: return 4'd3;
            4'b01_01: return 4'd4;
            4'b01_10: return 4'd5;
            4'b01_11: return 4'd6;
            4'b10_10: return 4'd7;
            4'b10_11: return 4'd8;
            default:  return 4'd9;
        endcase
    endfunction

    // ---------------------------------------------------------------------------
    // Control state
    // ---------------------------------------------------------------------------

    logic       updating;
    logic       loading;
    logic       initializing;
    logic       start_pending;
    logic       stop_pending;
    logic       stop_after_start;
    logic       stop_after_load;
    logic       collecting;
    logic [7:0] step;
    logic [7:0] cycle_count;
    logic       update_abort;
    logic       update_done;
    logic       load_done;

    // ---------------------------------------------------------------------------
    // Snapshot capture
    // ---------------------------------------------------------------------------

    logic        term_accept;
    logic        snapshot_complete;
    logic        snapshot_nonzero;
    logic [3:0]  shift;
    logic [3:0]  term_headroom;
    logic        term_nonzero;
    logic [3:0]  headroom_next;
    logic        nonzero_next;

    // Redundant sign bits of a part, the largest shift that keeps it in 16 bits
    function automatic logic [3:0] headroom(input logic [15:0] part);
        logic [14:0] magnitude;

        magnitude = part[14:0] ^ {15{part[15]}};
        for (int b = 0; b < 15; b++) begin
            if (magnitude[b]) begin
                headroom = 4'(14 - b);
            end
        end
        if (magnitude == 15'd0) begin
            headroom = 4'd15;
        end
    endfunction

    assign term_accept   = snap_valid && running && !busy && !initializing;
    assign term_headroom = (headroom(snap_term[31:16]) < headroom(snap_term[15:0])) ?
                           headroom(snap_term[31:16]) : headroom(snap_term[15:0]);
    assign term_nonzero  = (snap_term != 32'd0);

    always_comb begin
        if (snap_index == 3'd0) begin
            headroom_next = term_headroom;
            nonzero_next  = term_nonzero;
        end else begin
            headroom_next = (term_headroom < shift) ? term_headroom : shift;
            nonzero_next  = term_nonzero | snapshot_nonzero;
        end
    end

    assign snapshot_complete = term_accept && (snap_index == 3'd7) && collecting && nonzero_next;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            collecting       <= 1'b0;
            shift            <= 4'd0;
            snapshot_nonzero <= 1'b0;
        end else if (term_accept) begin
            collecting       <= (snap_index != 3'd7) && (collecting || snap_index == 3'd0);
            shift            <= headroom_next;
            snapshot_nonzero <= nonzero_next;
        end else if (!running || busy) begin
            collecting <= 1'b0;
        end
    end

    // ---------------------------------------------------------------------------
    // Sequencer
    // ---------------------------------------------------------------------------

    op_t        decode_kind;
    logic [2:0] decode_index;
    logic [3:0] decode_position;
    logic       decode_first;
    logic       decode_last;

    always_comb begin
        decode_kind     = OP_NONE;
        decode_index    = 3'd0;
        decode_position = 4'd0;
        for (int n = 0; n < SEGMENTS; n++) begin
            if (step >= SEGMENT_START[n] && step < SEGMENT_START[n] + 8'(SEGMENT_LENGTH[n])) begin
                decode_kind     = SEGMENT_KIND[n];
                decode_index    = SEGMENT_INDEX[n];
                decode_position = 4'(step - SEGMENT_START[n]);
            end
        end

        case (decode_kind)
            OP_Y: begin
                decode_first = (decode_position == 4'd0);
                decode_last  = (decode_position == 4'd7);
            end
            OP_H, OP_DEN, OP_YY, OP_E: begin
                decode_first = (decode_position == 4'd0);
                decode_last  = (decode_position == 4'd3);
            end
            OP_NONE: begin
                decode_first = 1'b0;
                decode_last  = 1'b0;
            end
            default: begin
                decode_first = 1'b1;
                decode_last  = 1'b1;
            end
        endcase
    end

    op_t        issue_kind;
    logic [2:0] issue_index;
    logic [3:0] issue_position;
    logic       issue_first;
    logic       issue_last;

    always_ff @(posedge clk) begin
        if (!rst_n || !updating || update_abort) begin
            issue_kind <= OP_NONE;
            issue_last <= 1'b0;
        end else begin
            issue_kind <= decode_kind;
            issue_last <= decode_last;
        end
        issue_index    <= decode_index;
        issue_position <= decode_position;
        issue_first    <= decode_first;
    end

    // ---------------------------------------------------------------------------
    // Register file
    // ---------------------------------------------------------------------------

    logic [31:0] w_real   [32];
    logic [31:0] w_imag   [32];
    logic [31:0] p_real   [10];
    logic [31:0] p_imag   [10];
    logic [31:0] y_real   [4];
    logic [31:0] y_imag   [4];
    logic [31:0] h_real   [4];
    logic [31:0] h_imag   [4];
    logic [31:0] g_real   [4];
    logic [31:0] g_imag   [4];
    logic [31:0] e_real   [8];
    logic [31:0] e_imag   [8];
    logic [15:0] t_real   [8];
    logic [15:0] t_imag   [8];
    logic [9:0]  p_halved;
    logic [31:0] rho;
    logic        rho_ready;

    // ---------------------------------------------------------------------------
    // Operand selection
    // ---------------------------------------------------------------------------

    // Every select of the operand read is decoded a cycle ahead, from the
    // operation about to issue, into one-hot registers. Each one-hot bit then
    // enables one word of a bank, so the read is an AND-OR of the bank with
    // no wide decode in front of it. A binary select on the issue registers
    // fanned out to over a thousand mux inputs and left the top 1 ns short at
    // placement. The operands are the same in every cycle.
    op_t         kind_next;
    logic [4:0]  w_select_next;
    logic [3:0]  p_select_next;
    logic [2:0]  x_select_next;
    logic [1:0]  direction_next;
    logic        p_conjugate_next;

    logic [31:0] w_pick;
    logic [9:0]  p_pick;
    logic [7:0]  x_pick;
    logic [7:0]  e_pick;
    logic [3:0]  direction_pick;
    logic [3:0]  row_pick;
    logic [3:0]  column_pick;
    logic        normalize;

    // Operand sources: a from W, P, y, h, g or e; b from y, x, h by
    // direction, rho, h by column, 1/beta or g; the preload from x, P or W
    logic        a_from_w;
    logic        a_from_p;
    logic        a_from_y;
    logic        a_from_h;
    logic        a_from_g;
    logic        a_from_e;
    logic        b_from_y;
    logic        b_from_x;
    logic        b_from_h;
    logic        b_from_rho;
    logic        b_from_column;
    logic        b_from_inv_beta;
    logic        b_from_g;
    logic [31:0] step_inv_beta;
    logic        preload_from_x;
    logic        preload_from_p;
    logic        preload_from_w;
    logic        conj_a;
    logic        conj_b;
    logic        negate;

    // The selects follow the decoded operation, which is OP_NONE in reset
    // and between updates since step is then 0. An abort turns the issued
    // kind to OP_NONE, and so its result tag, but not the selects: the
    // operands of that one cycle are never written back, and the abort's
    // comparison then stays off the path to a hundred select registers.
    always_comb begin
        kind_next = OP_NONE;
        if (rst_n) begin
            kind_next = decode_kind;
        end
    end

    always_comb begin
        direction_next = decode_position[1:0];
        case (kind_next)
            OP_Y:    w_select_next = {decode_position[2:0], decode_index[1:0]};
            default: w_select_next = {decode_index, decode_position[1:0]};
        endcase

        p_select_next    = decode_position;
        p_conjugate_next = 1'b0;
        if (kind_next == OP_H) begin
            p_conjugate_next = (decode_index[1:0] > direction_next);
            p_select_next    = p_conjugate_next ? entry_number(direction_next, decode_index[1:0]) :
                                                  entry_number(decode_index[1:0], direction_next);
        end

        x_select_next = (kind_next == OP_Y) ? decode_position[2:0] : decode_index;
    end

    always_ff @(posedge clk) begin
        for (int n = 0; n < 32; n++) begin
            w_pick[n] <= (w_select_next == 5'(n));
        end
        for (int n = 0; n < 10; n++) begin
            p_pick[n] <= (p_select_next == 4'(n));
        end
        for (int n = 0; n < 8; n++) begin
            x_pick[n] <= (x_select_next == 3'(n));
            e_pick[n] <= (decode_index == 3'(n));
        end
        for (int n = 0; n < 4; n++) begin
            direction_pick[n] <= (direction_next == 2'(n));
            row_pick[n]       <= (decode_position < 4'd10) && (ENTRY_ROW[decode_position] == 2'(n));
            column_pick[n]    <= (decode_position < 4'd10) && (ENTRY_COLUMN[decode_position] == 2'(n));
        end
        // Normalizing writes x back, so it follows the issued kind
        normalize   <= !update_abort && updating && (kind_next == OP_Y) && (decode_index == 3'd0);

        a_from_p        <= (kind_next == OP_H) || (kind_next == OP_P);
        a_from_y        <= (kind_next == OP_DEN) || (kind_next == OP_YY);
        a_from_h        <= (kind_next == OP_G);
        a_from_g        <= (kind_next == OP_T);
        a_from_e        <= (kind_next == OP_W);
        a_from_w        <= (kind_next == OP_NONE) || (kind_next == OP_Y) || (kind_next == OP_E);
        b_from_x        <= (kind_next == OP_Y);
        b_from_h        <= (kind_next == OP_DEN);
        b_from_rho      <= (kind_next == OP_G);
        b_from_column   <= (kind_next == OP_T);
        b_from_inv_beta <= (kind_next == OP_P);
        b_from_g        <= (kind_next == OP_W);
        b_from_y        <= (kind_next == OP_NONE) || (kind_next == OP_H) || (kind_next == OP_YY) ||
                           (kind_next == OP_E);
        preload_from_x  <= (kind_next == OP_E);
        preload_from_p  <= (kind_next == OP_T);
        preload_from_w  <= (kind_next == OP_W);
        conj_a          <= (kind_next == OP_Y) || (kind_next == OP_DEN) || (kind_next == OP_YY) ||
                           ((kind_next == OP_H) && p_conjugate_next);
        conj_b          <= (kind_next == OP_T) || (kind_next == OP_W);
        negate          <= (kind_next == OP_E) || (kind_next == OP_T);

        // INV_BETA is read once for the ten P' operations, so that a register
        // write never splits them
        if ((kind_next == OP_P) && !b_from_inv_beta) begin
            step_inv_beta <= inv_beta;
        end
    end

    logic [3:0]  x_shift;
    logic [31:0] w_port_real;
    logic [31:0] w_port_imag;
    logic [31:0] p_port_real;
    logic [31:0] p_port_imag;
    logic        p_port_halved;
    logic [15:0] x_term_real;
    logic [15:0] x_term_imag;
    logic [31:0] x_port_real;
    logic [31:0] x_port_imag;
    logic [15:0] x_shifted_real;
    logic [15:0] x_shifted_imag;
    logic [31:0] y_port_real;
    logic [31:0] y_port_imag;
    logic [31:0] h_port_real;
    logic [31:0] h_port_imag;
    logic [31:0] g_port_real;
    logic [31:0] g_port_imag;
    logic [31:0] g_row_real;
    logic [31:0] g_row_imag;
    logic [31:0] h_column_real;
    logic [31:0] h_column_imag;
    logic [31:0] e_port_real;
    logic [31:0] e_port_imag;

    logic [31:0] a_real;
    logic [31:0] a_imag;
    logic [31:0] b_real;
    logic [31:0] b_imag;
    logic [31:0] preload_real;
    logic [31:0] preload_imag;

    always_comb begin
        // Bank reads, one AND-OR per bank
        w_port_real   = 32'd0;
        w_port_imag   = 32'd0;
        p_port_real   = 32'd0;
        p_port_imag   = 32'd0;
        p_port_halved = 1'b0;
        x_term_real   = 16'd0;
        x_term_imag   = 16'd0;
        e_port_real   = 32'd0;
        e_port_imag   = 32'd0;
        y_port_real   = 32'd0;
        y_port_imag   = 32'd0;
        h_port_real   = 32'd0;
        h_port_imag   = 32'd0;
        g_port_real   = 32'd0;
        g_port_imag   = 32'd0;
        g_row_real    = 32'd0;
        g_row_imag    = 32'd0;
        h_column_real = 32'd0;
        h_column_imag = 32'd0;
        for (int n = 0; n < 32; n++) begin
            w_port_real |= w_real[n] & {32{w_pick[n]}};
            w_port_imag |= w_imag[n] & {32{w_pick[n]}};
        end
        for (int n = 0; n < 10; n++) begin
            p_port_real   |= p_real[n] & {32{p_pick[n]}};
            p_port_imag   |= p_imag[n] & {32{p_pick[n]}};
            p_port_halved |= p_halved[n] & p_pick[n];
        end
        for (int n = 0; n < 8; n++) begin
            x_term_real |= t_real[n] & {16{x_pick[n]}};
            x_term_imag |= t_imag[n] & {16{x_pick[n]}};
            e_port_real |= e_real[n] & {32{e_pick[n]}};
            e_port_imag |= e_imag[n] & {32{e_pick[n]}};
        end
        for (int n = 0; n < 4; n++) begin
            y_port_real   |= y_real[n] & {32{direction_pick[n]}};
            y_port_imag   |= y_imag[n] & {32{direction_pick[n]}};
            h_port_real   |= h_real[n] & {32{direction_pick[n]}};
            h_port_imag   |= h_imag[n] & {32{direction_pick[n]}};
            g_port_real   |= g_real[n] & {32{direction_pick[n]}};
            g_port_imag   |= g_imag[n] & {32{direction_pick[n]}};
            g_row_real    |= g_real[n] & {32{row_pick[n]}};
            g_row_imag    |= g_imag[n] & {32{row_pick[n]}};
            h_column_real |= h_real[n] & {32{column_pick[n]}};
            h_column_imag |= h_imag[n] & {32{column_pick[n]}};
        end
        if (p_port_halved) begin
            p_port_real = {p_port_real[31], p_port_real[31:1]};
            p_port_imag = {p_port_imag[31], p_port_imag[31:1]};
        end

        x_shift        = normalize ? shift : 4'd0;
        x_shifted_real = x_term_real << x_shift;
        x_shifted_imag = x_term_imag << x_shift;
        x_port_real    = {{7{x_shifted_real[15]}}, x_shifted_real, 9'd0};
        x_port_imag    = {{7{x_shifted_imag[15]}}, x_shifted_imag, 9'd0};

        // Operands by kind, one AND-OR per operand
        a_real = ({32{a_from_w}} & w_port_real) | ({32{a_from_p}} & p_port_real) |
                 ({32{a_from_y}} & y_port_real) | ({32{a_from_h}} & h_port_real) |
                 ({32{a_from_g}} & g_row_real)  | ({32{a_from_e}} & e_port_real);
        a_imag = ({32{a_from_w}} & w_port_imag) | ({32{a_from_p}} & p_port_imag) |
                 ({32{a_from_y}} & y_port_imag) | ({32{a_from_h}} & h_port_imag) |
                 ({32{a_from_g}} & g_row_imag)  | ({32{a_from_e}} & e_port_imag);
        b_real = ({32{b_from_y}} & y_port_real)      | ({32{b_from_x}} & x_port_real) |
                 ({32{b_from_h}} & h_port_real)      | ({32{b_from_rho}} & rho) |
                 ({32{b_from_column}} & h_column_real) | ({32{b_from_inv_beta}} & step_inv_beta) |
                 ({32{b_from_g}} & g_port_real);
        b_imag = ({32{b_from_y}} & y_port_imag)      | ({32{b_from_x}} & x_port_imag) |
                 ({32{b_from_h}} & h_port_imag)      |
                 ({32{b_from_column}} & h_column_imag) | ({32{b_from_g}} & g_port_imag);
        preload_real = ({32{preload_from_x}} & x_port_real) | ({32{preload_from_p}} & p_port_real) |
                       ({32{preload_from_w}} & w_port_real);
        preload_imag = ({32{preload_from_x}} & x_port_imag) | ({32{preload_from_p}} & p_port_imag) |
                       ({32{preload_from_w}} & w_port_imag);
    end

    // Checks start once reset has reached this unit: before that, rst_n
    // itself is a register that may hold either value. The flag starts at
    // zero and has no load in the netlist.
    logic checks_armed;

    initial begin
        checks_armed = 1'b0;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            checks_armed <= 1'b1;
        end
    end

    // The gain operation must find rho already computed
    always_ff @(posedge clk) begin
        if (checks_armed && rst_n && issue_kind == OP_G) begin
            assert (rho_ready);
        end
    end

    // ---------------------------------------------------------------------------
    // Multiply-accumulate unit
    // ---------------------------------------------------------------------------

    logic [31:0] result_real;
    logic [31:0] result_imag;

    pimc_tracker_mac u_mac (
        .clk          (clk),
        .a_real       (a_real),
        .a_imag       (a_imag),
        .b_real       (b_real),
        .b_imag       (b_imag),
        .preload_real (preload_real),
        .preload_imag (preload_imag),
        .first        (issue_first),
        .conj_a       (conj_a),
        .conj_b       (conj_b),
        .negate       (negate),
        .result_real  (result_real),
        .result_imag  (result_imag)
    );

    // Result tags, aligned with the unit's six register stages. A result is
    // written seven cycles after its operation is decoded.
    localparam int MAC_STAGES = 6;

    op_t        tag_kind     [MAC_STAGES];
    logic [2:0] tag_index    [MAC_STAGES];
    logic [3:0] tag_position [MAC_STAGES];

    always_ff @(posedge clk) begin
        if (!rst_n || update_abort) begin
            for (int n = 0; n < MAC_STAGES; n++) begin
                tag_kind[n] <= OP_NONE;
            end
        end else begin
            tag_kind[0] <= issue_last ? issue_kind : OP_NONE;
            for (int n = 1; n < MAC_STAGES; n++) begin
                tag_kind[n] <= tag_kind[n - 1];
            end
        end
        tag_index[0]    <= issue_index;
        tag_position[0] <= issue_position;
        for (int n = 1; n < MAC_STAGES; n++) begin
            tag_index[n]    <= tag_index[n - 1];
            tag_position[n] <= tag_position[n - 1];
        end
    end

    op_t        write_kind;
    logic [2:0] write_term;
    logic [3:0] write_position;

    assign write_kind     = tag_kind[MAC_STAGES - 1];
    assign write_term     = tag_index[MAC_STAGES - 1];
    assign write_position = tag_position[MAC_STAGES - 1];

    // ---------------------------------------------------------------------------
    // Denominator, reciprocal and rho
    // ---------------------------------------------------------------------------

    logic        den_raw_valid;
    logic [31:0] den_raw;
    logic [31:0] den_beta;
    logic [31:0] den_floor;
    logic [16:0] den_low;
    logic        den_sum_valid;
    logic [32:0] den_sum;
    logic        den_below_minimum;
    logic        recip_valid;
    logic [31:0] recip_input;
    logic        recip_out_valid;
    logic [15:0] recip_mantissa;
    logic [5:0]  recip_exponent;

    // The sum with BETA is split over two cycles at bit 16. max(sat32(sum),
    // DEN_MIN) equals sat32(max(sum, DEN_MIN)), so the comparison is formed
    // beside the sum and only a selection follows it.
    // BETA and DEN_MIN are read once, in the cycle of the den write, and that
    // copy serves the later cycles, so a register write never splits them.
    // DEN_MIN can be programmed below 1, so the denominator is also held at 1
    // or above to keep it inside the reciprocal's range.
    always_ff @(posedge clk) begin
        logic [33:0] margin;
        logic [32:0] bounded;

        den_raw_valid <= (write_kind == OP_DEN);
        den_raw       <= result_real;
        den_low       <= {1'b0, beta[15:0]} + {1'b0, result_real[15:0]};
        if (write_kind == OP_DEN) begin
            den_beta  <= beta;
            den_floor <= den_min;
        end

        margin            = {{2{den_beta[31]}}, den_beta} + {{2{den_raw[31]}}, den_raw} - {{2{den_floor[31]}}, den_floor};
        den_sum_valid     <= den_raw_valid;
        den_sum           <= {{den_beta[31], den_beta[31:16]} + {den_raw[31], den_raw[31:16]} + {16'd0, den_low[16]}, den_low[15:0]};
        den_below_minimum <= 1'(margin >> 33);

        bounded     = den_below_minimum ? {den_floor[31], den_floor} : den_sum;
        recip_valid <= den_sum_valid;
        if (bounded[32] || bounded[31:0] == 32'd0) begin
            recip_input <= 32'd1;
        end else if (bounded[31]) begin
            recip_input <= 32'h7FFF_FFFF;
        end else begin
            recip_input <= bounded[31:0];
        end
    end

    pimc_reciprocal u_reciprocal (
        .clk          (clk),
        .in_valid     (recip_valid),
        .in_value     ({8'd0, recip_input}),
        .out_valid    (recip_out_valid),
        .out_mantissa (recip_mantissa),
        .out_exponent (recip_exponent)
    );

    // rho = min(2^31 - 1, R * 2^(32 - s)), with s at most 30
    always_ff @(posedge clk) begin
        logic [47:0] scaled;

        scaled = {32'd0, recip_mantissa} << (6'd32 - recip_exponent);
        if (!rst_n || update_done || update_abort) begin
            rho_ready <= 1'b0;
        end else if (recip_out_valid) begin
            rho_ready <= 1'b1;
        end
        if (recip_out_valid) begin
            rho <= (scaled[47:31] != 17'd0) ? 32'h7FFF_FFFF : scaled[31:0];
        end
    end

    // ---------------------------------------------------------------------------
    // Threshold on y^H y
    // ---------------------------------------------------------------------------

    assign update_abort = (write_kind == OP_YY) && ($signed(result_real) < $signed(yy_min));

    // ---------------------------------------------------------------------------
    // Bound on the diagonal of P
    // ---------------------------------------------------------------------------

    logic bound_exceeded;
    logic halve;

    always_ff @(posedge clk) begin
        if (!rst_n || snapshot_complete) begin
            bound_exceeded <= 1'b0;
        end else if (write_kind == OP_P && DIAGONAL[write_position] &&
                     $signed(result_real) > $signed(p_max)) begin
            bound_exceeded <= 1'b1;
        end
    end

    // The last P' result is written at step 115
    assign halve = bound_exceeded && (step == 8'd117);

    // ---------------------------------------------------------------------------
    // Register writes
    // ---------------------------------------------------------------------------

    logic [31:0] load_row  [4];
    logic        load_write;
    logic [2:0]  load_term;
    logic        p_reset;

    logic        w_write   [32];
    logic        p_write   [10];
    logic        y_write   [4];
    logic        h_write   [4];
    logic        g_write   [4];
    logic        e_write   [8];
    logic        t_write   [8];

    always_comb begin
        for (int n = 0; n < 32; n++) begin
            w_write[n] = (load_write && load_term == 3'(n / 4)) ||
                         (write_kind == OP_W && write_term == 3'(n / 4) && write_position[1:0] == 2'(n % 4));
        end
        for (int n = 0; n < 10; n++) begin
            p_write[n] = p_reset || ((write_kind == OP_T || write_kind == OP_P) && write_position == 4'(n));
        end
        for (int n = 0; n < 4; n++) begin
            y_write[n] = (write_kind == OP_Y)  && write_term[1:0] == 2'(n);
            h_write[n] = (write_kind == OP_H)  && write_term[1:0] == 2'(n);
            g_write[n] = (write_kind == OP_G)  && write_position[1:0] == 2'(n);
        end
        for (int n = 0; n < 8; n++) begin
            e_write[n] = (write_kind == OP_E) && write_term == 3'(n);
            t_write[n] = (term_accept && snap_index == 3'(n)) ||
                         (normalize && issue_position[2:0] == 3'(n));
        end
    end

    // P is set to P0 I in reset, in the first cycle after it and at the end of a load
    assign p_reset = initializing || load_done;

    // ---------------------------------------------------------------------------
    // Write data
    // ---------------------------------------------------------------------------

    // Every bank below is written only through its clock gate, so each flop
    // takes its bank's write bus and needs no enable of its own. A column of
    // W has one bus, which carries zero in reset.
    logic [31:0] w_bus_real [4];
    logic [31:0] w_bus_imag [4];
    logic [31:0] p_diagonal_bus;
    logic [31:0] p_upper_bus_real;
    logic [31:0] p_upper_bus_imag;
    logic [15:0] t_bus_real;
    logic [15:0] t_bus_imag;

    always_comb begin
        for (int j = 0; j < 4; j++) begin
            if (!rst_n) begin
                w_bus_real[j] = 32'd0;
                w_bus_imag[j] = 32'd0;
            end else if (loading) begin
                w_bus_real[j] = {{6{load_row[j][31]}}, load_row[j][31:16], 10'd0};
                w_bus_imag[j] = {{6{load_row[j][15]}}, load_row[j][15:0], 10'd0};
            end else begin
                w_bus_real[j] = result_real;
                w_bus_imag[j] = result_imag;
            end
        end

        p_diagonal_bus   = p_reset ? p0 : result_real;
        p_upper_bus_real = p_reset ? 32'd0 : result_real;
        p_upper_bus_imag = p_reset ? 32'd0 : result_imag;
        t_bus_real       = term_accept ? snap_term[31:16] : x_shifted_real;
        t_bus_imag       = term_accept ? snap_term[15:0] : x_shifted_imag;
    end

    // ---------------------------------------------------------------------------
    // Bound scaling
    // ---------------------------------------------------------------------------

    // Halving is recorded per entry and applied where P is read, which saves a
    // shift in front of every P flop. A write of the entry clears its flag.
    always_ff @(posedge clk) begin
        for (int n = 0; n < 10; n++) begin
            if (!rst_n || p_write[n]) begin
                p_halved[n] <= 1'b0;
            end else if (halve) begin
                p_halved[n] <= 1'b1;
            end
        end
    end

    // ---------------------------------------------------------------------------
    // Gated register banks
    // ---------------------------------------------------------------------------

    for (genvar n = 0; n < 32; n++) begin : g_w
        logic        gated_clock;
        logic [31:0] stored_real;
        logic [31:0] stored_imag;

        pimc_clock_gate u_gate (
            .clk       (clk),
            .enable    (w_write[n] | ~rst_n),
            .scan_en   (scan_en),
            .clk_gated (gated_clock)
        );

        // Reset leaves 2^24 on the first four diagonal entries
        always_ff @(posedge gated_clock) begin
            stored_real <= w_bus_real[n % 4] | (((n % 4) == (n / 4)) ? {7'd0, ~rst_n, 24'd0} : 32'd0);
            stored_imag <= w_bus_imag[n % 4];
        end

        assign w_real[n] = stored_real;
        assign w_imag[n] = stored_imag;
    end

    for (genvar n = 0; n < 10; n++) begin : g_p
        logic        gated_clock;
        logic [31:0] stored_real;

        pimc_clock_gate u_gate (
            .clk       (clk),
            .enable    (p_write[n] | ~rst_n),
            .scan_en   (scan_en),
            .clk_gated (gated_clock)
        );

        always_ff @(posedge gated_clock) begin
            stored_real <= DIAGONAL[n] ? p_diagonal_bus : p_upper_bus_real;
        end

        assign p_real[n] = stored_real;

        // The diagonal is real, so its imaginary part is a constant zero
        if (DIAGONAL[n]) begin : g_diagonal
            assign p_imag[n] = 32'd0;
        end else begin : g_upper
            logic [31:0] stored_imag;

            always_ff @(posedge gated_clock) begin
                stored_imag <= p_upper_bus_imag;
            end

            assign p_imag[n] = stored_imag;
        end
    end

    for (genvar n = 0; n < 4; n++) begin : g_vectors
        logic        y_clock;
        logic        h_clock;
        logic        g_clock;
        logic [31:0] y_stored_real;
        logic [31:0] y_stored_imag;
        logic [31:0] h_stored_real;
        logic [31:0] h_stored_imag;
        logic [31:0] g_stored_real;
        logic [31:0] g_stored_imag;

        pimc_clock_gate u_y_gate (
            .clk       (clk),
            .enable    (y_write[n] | ~rst_n),
            .scan_en   (scan_en),
            .clk_gated (y_clock)
        );

        pimc_clock_gate u_h_gate (
            .clk       (clk),
            .enable    (h_write[n] | ~rst_n),
            .scan_en   (scan_en),
            .clk_gated (h_clock)
        );

        pimc_clock_gate u_g_gate (
            .clk       (clk),
            .enable    (g_write[n] | ~rst_n),
            .scan_en   (scan_en),
            .clk_gated (g_clock)
        );

        always_ff @(posedge y_clock) begin
            y_stored_real <= result_real;
            y_stored_imag <= result_imag;
        end

        always_ff @(posedge h_clock) begin
            h_stored_real <= result_real;
            h_stored_imag <= result_imag;
        end

        always_ff @(posedge g_clock) begin
            g_stored_real <= result_real;
            g_stored_imag <= result_imag;
        end

        assign y_real[n] = y_stored_real;
        assign y_imag[n] = y_stored_imag;
        assign h_real[n] = h_stored_real;
        assign h_imag[n] = h_stored_imag;
        assign g_real[n] = g_stored_real;
        assign g_imag[n] = g_stored_imag;
    end

    for (genvar n = 0; n < 8; n++) begin : g_terms
        logic        e_clock;
        logic        t_clock;
        logic [31:0] e_stored_real;
        logic [31:0] e_stored_imag;
        logic [15:0] t_stored_real;
        logic [15:0] t_stored_imag;

        pimc_clock_gate u_e_gate (
            .clk       (clk),
            .enable    (e_write[n] | ~rst_n),
            .scan_en   (scan_en),
            .clk_gated (e_clock)
        );

        pimc_clock_gate u_t_gate (
            .clk       (clk),
            .enable    (t_write[n] | ~rst_n),
            .scan_en   (scan_en),
            .clk_gated (t_clock)
        );

        always_ff @(posedge e_clock) begin
            e_stored_real <= result_real;
            e_stored_imag <= result_imag;
        end

        // The first pass over x writes each term back normalized
        always_ff @(posedge t_clock) begin
            t_stored_real <= t_bus_real;
            t_stored_imag <= t_bus_imag;
        end

        assign e_real[n] = e_stored_real;
        assign e_imag[n] = e_stored_imag;
        assign t_real[n] = t_stored_real;
        assign t_imag[n] = t_stored_imag;
    end

    // ---------------------------------------------------------------------------
    // Shadow bank words
    // ---------------------------------------------------------------------------

    logic        shadow_valid;
    logic [2:0]  shadow_term;
    logic [1:0]  shadow_direction;
    logic [31:0] shadow_real;
    logic [31:0] shadow_imag;

    function automatic logic [15:0] to_bank(input logic [31:0] value);
        logic [22:0] rounded;

        rounded = 23'(($signed({value[31], value}) + 33'sd512) >>> 10);
        if (rounded[22:15] == {8{rounded[15]}}) begin
            return rounded[15:0];
        end
        return rounded[22] ? 16'h8000 : 16'h7FFF;
    endfunction

    always_ff @(posedge clk) begin
        shadow_valid     <= (write_kind == OP_W);
        shadow_term      <= write_term;
        shadow_direction <= write_position[1:0];
        shadow_real      <= result_real;
        shadow_imag      <= result_imag;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_valid  <= 1'b0;
            flip_request <= 1'b0;
        end else begin
            write_valid  <= shadow_valid && shadow_direction == 2'd3;
            flip_request <= write_valid && write_index == 3'd7;
        end
        write_index <= shadow_term;
        if (shadow_valid) begin
            // Constant slices replace the variable part-select, which Yosys
            // writes as a partly out-of-range select that Verilator reads as zero
            for (int n = 0; n < 4; n++) begin
                if (shadow_direction == 2'(n)) begin
                    write_word[32 * n +: 32] <= {to_bank(shadow_real), to_bank(shadow_imag)};
                end
            end
        end
    end

    assign update_done = flip_request;

    // ---------------------------------------------------------------------------
    // Load from the active bank
    // ---------------------------------------------------------------------------

    logic       load_valid_q;
    logic [2:0] load_index_q;

    always_ff @(posedge clk) begin
        load_valid_q <= rst_n && loading && load_valid;
        load_index_q <= load_index;
        if (load_valid) begin
            for (int j = 0; j < 4; j++) begin
                load_row[j] <= load_word[32 * j +: 32];
            end
        end
    end

    assign load_write = load_valid_q;
    assign load_term  = load_index_q;
    assign load_done  = load_valid_q && load_index_q == 3'd7;

    // ---------------------------------------------------------------------------
    // Commands and state
    // ---------------------------------------------------------------------------

    // Commands wait for the end of an update or load and then act in order,
    // a STOP before a pending START, the START, and a STOP that came after it.
    // A command in the idle cycle that takes the waiting ones acts after
    // them, and a START then merges with the load that begins.
    logic idle;
    logic stop_now;
    logic start_now;

    assign idle      = !updating && !loading && !snapshot_complete && !initializing;
    assign stop_now  = idle && (stop_pending || (cmd_stop && !start_pending));
    assign start_now = idle && (start_pending || cmd_start);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            initializing     <= 1'b1;
            running          <= 1'b1;
            updating         <= 1'b0;
            loading          <= 1'b0;
            start_pending    <= 1'b0;
            stop_pending     <= 1'b0;
            stop_after_start <= 1'b0;
            stop_after_load  <= 1'b0;
            load_request     <= 1'b0;
            skipped          <= 1'b0;
            p_scaled         <= 1'b0;
            step             <= 8'd0;
            cycle_count      <= 8'd0;
            last_cycles      <= 16'd0;
        end else begin
            initializing <= 1'b0;
            load_request <= start_now;
            skipped      <= update_abort || (term_accept && snap_index == 3'd7 && collecting && !nonzero_next);
            p_scaled     <= halve;

            // Command queue
            if (idle) begin
                stop_pending     <= 1'b0;
                start_pending    <= 1'b0;
                stop_after_start <= 1'b0;
                if (start_now) begin
                    stop_after_load <= (stop_after_start || (cmd_stop && start_pending)) && !cmd_start;
                end
            end else begin
                if (cmd_stop) begin
                    if (start_pending) begin
                        stop_after_start <= 1'b1;
                    end else begin
                        stop_pending <= 1'b1;
                    end
                end
                if (cmd_start) begin
                    start_pending    <= 1'b1;
                    stop_after_start <= 1'b0;
                end
            end

            if (stop_now) begin
                running <= 1'b0;
            end

            // Load
            if (start_now) begin
                loading <= 1'b1;
            end else if (load_done) begin
                loading         <= 1'b0;
                running         <= !stop_after_load;
                stop_after_load <= 1'b0;
            end

            // Update
            if (snapshot_complete) begin
                updating    <= 1'b1;
                step        <= 8'd1;
                cycle_count <= 8'd1;
            end else if (update_abort || update_done) begin
                updating <= 1'b0;
                step     <= 8'd0;
            end else if (updating) begin
                step        <= step + 8'd1;
                cycle_count <= cycle_count + 8'd1;
            end

            if (update_done) begin
                last_cycles <= {8'd0, cycle_count};
            end
        end
    end

    assign busy = updating || loading;

endmodule
