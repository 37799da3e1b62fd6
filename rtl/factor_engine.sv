module factor_engine #(
    parameter int NUM_CLASSES = 8
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        cmd_valid,
    input  logic [2:0]  cmd_class,

    output logic        engine_busy,
    output logic        engine_done,
    output logic [2:0]  engine_result,
    output logic [2:0]  engine_class,

    output logic        engine_active,
    output logic [2:0]  active_class,
    output logic        bank_req,
    input  logic        bank_gnt,
    output logic        bank_write,
    output logic [8:0]  bank_addr,
    output logic [31:0] bank_wdata,
    input  logic        bank_rvalid,
    input  logic [31:0] bank_rdata,

    output logic        enable_set,
    output logic        enable_clear,
    output logic [2:0]  enable_class,

    output logic        fb_wr_valid,
    input  logic        fb_wr_ready,
    output logic [2:0]  fb_wr_class,
    output logic [8:0]  fb_wr_addr,
    output logic [15:0] fb_wr_data,
    input  logic        fb_wr_busy
);

    localparam int BANDS = 30;
    localparam logic [8:0] SUM_BASE = 9'd465;
    localparam logic [8:0] COUNT_WORD = 9'd495;
    localparam logic [7:0] MIN_PIXELS = 8'd31;

    localparam logic [2:0] RESULT_DONE = 3'd1;
    localparam logic [2:0] RESULT_TOO_FEW = 3'd2;
    localparam logic [2:0] RESULT_DAMAGED = 3'd3;
    localparam logic [2:0] RESULT_PIVOT = 3'd4;
    localparam logic [2:0] RESULT_RANGE = 3'd5;
    localparam logic [2:0] RESULT_BUSY = 3'd6;

    localparam logic [31:0] LN2_Q30 = 32'd744261118;

    // what a returning read word is used for
    localparam logic [2:0] ROLE_HOLD = 3'd0;
    localparam logic [2:0] ROLE_A = 3'd1;
    localparam logic [2:0] ROLE_ADD = 3'd2;
    localparam logic [2:0] ROLE_SUB = 3'd3;
    localparam logic [2:0] ROLE_PIXELS = 3'd4;
    localparam logic [2:0] ROLE_PRELOAD = 3'd5;

    typedef enum logic [5:0] {
        IDLE,
        COUNT_READ,
        COUNT_WAIT,
        MARK,
        SQUARE_MAC,
        SQUARE_WAIT,
        COV_ISSUE,
        COV_WAIT,
        DIVIDE,
        COV_RESULT,
        COV_WRITE,
        EXPONENT,
        CHOL_ISSUE,
        CHOL_WAIT,
        L_FINE,
        L_FINE_WAIT,
        L_MAC,
        L_WAIT,
        CHOL_WRITE,
        PIVOT,
        RS_SQUARE,
        RS_SQUARE_WAIT,
        RS_CORRECT,
        RS_CORRECT_WAIT,
        RS_UPDATE,
        RS_UPDATE_WAIT,
        RS_ROUND,
        RS_STORE,
        RS_CHECK,
        RS_TEST,
        LOG_SHIFT,
        LOG_STEP,
        LOG_END,
        INV_ROW,
        INV_ROW_WAIT,
        INV_ISSUE,
        INV_WAIT,
        W_MAC,
        W_WAIT,
        W_CHECK,
        W_TEST,
        INV_WRITE,
        OFF_ISSUE,
        OFF_WAIT,
        OFF_RESULT,
        OFF_WRITE,
        LOGDET_MAC,
        LOGDET_WAIT,
        ENABLE_OFF,
        FB_FIRST,
        FB_READ,
        FB_WAIT,
        FB_CONVERT,
        FB_ROUND,
        FB_WRITE,
        FB_LOGDET_HIGH,
        FB_LOGDET_LOW,
        FB_LAST,
        FB_DRAIN,
        ENABLE_ON,
        FINISH
    } state_t;

    typedef enum logic [2:0] {
        ISSUE_IDLE,
        ISSUE_HEAD,
        ISSUE_A,
        ISSUE_B,
        ISSUE_TAIL
    } issue_t;

    logic gated_clk;
    logic clock_enable;

    state_t state;
    logic [2:0] code;
    logic       refuse_pending;
    logic [2:0] refused_class;

    logic [7:0]  pixels;
    logic [15:0] square;
    logic [4:0]  exponent;
    logic [3:0]  half;
    logic [30:0] largest;
    logic        diagonal_pass;

    logic [4:0] row;
    logic [4:0] column;
    logic [8:0] row_base;
    logic [8:0] column_base;
    logic [8:0] fb_addr;

    // read issue
    issue_t     issue;
    logic [8:0] head_addr;
    logic [2:0] head_role;
    logic [4:0] pairs;
    logic [8:0] addr_a;
    logic [8:0] addr_b;
    logic [8:0] stride;
    logic       stride_step;
    logic [2:0] role_b;
    logic       shift_a;
    logic       shift_b;
    logic       tail_valid;
    logic [8:0] tail_addr;
    logic [8:0] issue_addr;
    logic [3:0] issue_role;

    // role queue of outstanding reads
    logic [3:0] role_queue [8];
    logic [2:0] queue_head;
    logic [2:0] queue_tail;
    logic [3:0] outstanding;
    logic [3:0] return_role;
    logic [31:0] return_data;

    // multiplier and accumulator
    logic [31:0] a_reg;
    logic        mac_start;
    logic [31:0] mac_a;
    logic [31:0] mac_b;
    logic        mac_unsigned;
    logic        mac_negate;
    logic        op_valid;
    logic        op_pass;
    logic        op_negate;
    logic [31:0] op_a;
    logic [16:0] op_b;
    logic [16:0] op_b_high;
    logic               m2_valid;
    logic               m2_pass;
    logic               m2_negate;
    logic signed [24:0] product [4];
    logic [71:0] acc;
    logic [2:0]  carry;
    logic        acc_load;
    logic [71:0] acc_value;
    logic [71:0] term [4];
    logic [71:0] save_sum [3];
    logic [71:0] save_carry [3];
    logic [18:0] segment [4];
    logic        quiet;

    // result extraction
    logic [2:0]  extract_select;
    logic [31:0] extracted;
    logic        extract_overflow;

    logic [31:0] data_reg;
    logic [31:0] partial;
    logic [31:0] result;
    logic [31:0] logdet;

    // divider
    logic [71:0] magnitude;
    logic        divide_sign;
    logic        divide_offset;
    logic [15:0] divisor;
    logic [15:0] remainder;
    logic [31:0] dividend;
    logic [5:0]  divide_count;
    logic        divide_overflow;
    logic [17:0] trial;
    logic [32:0] rounded_quotient;

    // reciprocal square root and logarithm
    logic [31:0] y;
    logic [8:0]  fine [BANDS];
    logic [30:0] mantissa;
    logic [3:0]  norm_shift;
    logic [1:0]  rsqrt_step;
    logic [4:0]  leading;
    logic [3:0]  pivot_shift;
    logic [30:0] normalized;
    logic [8:0]  seed;
    logic [30:0] log_x;
    logic [39:0] log_fraction;
    logic signed [10:0] log_multiple;
    logic [4:0]  log_k;
    logic [29:0] log_entry;
    logic [31:0] log_candidate;
    logic [31:0] log_rest;

    // shared right shifter
    logic [31:0] shift_in;
    logic [4:0]  shift_amount;
    logic [32:0] shift_out;
    logic [32:0] shifted;
    logic [31:0] shift_round;

    logic [15:0] fb_data;

    assign clock_enable = cmd_valid || state != IDLE || engine_done || refuse_pending;

    clock_gate u_clock_gate (
        .clk        (clk),
        .enable     (clock_enable),
        .test_enable(scan_en),
        .gated_clk  (gated_clk)
    );

    // bank requests
    always_comb begin
        issue_addr = addr_a;
        issue_role = {shift_a, ROLE_A};
        case (issue)
            ISSUE_HEAD: begin
                issue_addr = head_addr;
                issue_role = {1'b0, head_role};
            end
            ISSUE_A: begin
                issue_addr = addr_a;
                issue_role = {shift_a, ROLE_A};
            end
            ISSUE_B: begin
                issue_addr = addr_b;
                issue_role = {shift_b, role_b};
            end
            ISSUE_TAIL: begin
                issue_addr = tail_addr;
                issue_role = {1'b0, ROLE_HOLD};
            end
            default: begin
            end
        endcase
    end

    always_comb begin
        bank_req = 1'b0;
        bank_write = 1'b0;
        bank_addr = issue_addr;
        bank_wdata = result;
        case (state)
            MARK: begin
                bank_req = 1'b1;
                bank_write = 1'b1;
                bank_addr = COUNT_WORD;
                bank_wdata = {1'b1, 23'd0, pixels};
            end
            COV_WRITE: begin
                bank_req = 1'b1;
                bank_write = 1'b1;
                bank_addr = row_base + 9'(column);
            end
            CHOL_WRITE: begin
                bank_req = 1'b1;
                bank_write = 1'b1;
                bank_addr = row_base + 9'(column);
            end
            INV_WRITE: begin
                bank_req = 1'b1;
                bank_write = 1'b1;
                bank_addr = row_base + 9'(column);
            end
            OFF_WRITE: begin
                bank_req = 1'b1;
                bank_write = 1'b1;
                bank_addr = SUM_BASE + 9'(row);
            end
            FINISH: begin
                bank_req = code != RESULT_TOO_FEW;
                bank_write = 1'b1;
                bank_addr = COUNT_WORD;
                bank_wdata = '0;
            end
            default: begin
                bank_req = issue != ISSUE_IDLE;
            end
        endcase
    end

    assign engine_busy = state != IDLE;
    assign engine_active = state != IDLE;

    // read issue sequence: head word, pairs, tail word
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            issue <= ISSUE_IDLE;
            pairs <= '0;
            addr_a <= '0;
            addr_b <= '0;
            stride <= '0;
        end else if (issue != ISSUE_IDLE && bank_gnt && !bank_write) begin
            case (issue)
                ISSUE_HEAD: begin
                    issue <= pairs != 5'd0 ? ISSUE_A : tail_valid ? ISSUE_TAIL : ISSUE_IDLE;
                end
                ISSUE_A: begin
                    issue <= ISSUE_B;
                end
                ISSUE_B: begin
                    pairs <= pairs - 5'd1;
                    addr_a <= addr_a + 9'd1;
                    addr_b <= addr_b + stride;
                    stride <= stride + 9'(stride_step);
                    issue <= pairs != 5'd1 ? ISSUE_A : tail_valid ? ISSUE_TAIL : ISSUE_IDLE;
                end
                default: begin
                    issue <= ISSUE_IDLE;
                end
            endcase
        end else if (state == COUNT_READ || state == FB_READ) begin
            issue <= ISSUE_HEAD;
            pairs <= '0;
        end else if (state == COV_ISSUE) begin
            issue <= ISSUE_HEAD;
            pairs <= 5'd1;
            addr_a <= SUM_BASE + 9'(row);
            addr_b <= SUM_BASE + 9'(column);
        end else if (state == CHOL_ISSUE) begin
            issue <= ISSUE_HEAD;
            pairs <= column;
            addr_a <= row_base;
            addr_b <= column_base;
            stride <= 9'd1;
        end else if (state == INV_ROW) begin
            issue <= ISSUE_HEAD;
            pairs <= '0;
        end else if (state == INV_ISSUE) begin
            issue <= ISSUE_A;
            pairs <= row - column;
            addr_a <= row_base + 9'(column);
            addr_b <= column_base + 9'(column);
            stride <= 9'(column) + 9'd1;
        end else if (state == OFF_ISSUE) begin
            issue <= ISSUE_A;
            pairs <= row + 5'd1;
            addr_a <= row_base;
            addr_b <= SUM_BASE;
            stride <= 9'd1;
        end
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            head_addr <= '0;
            head_role <= ROLE_HOLD;
            role_b <= ROLE_ADD;
            shift_a <= 1'b0;
            shift_b <= 1'b0;
            stride_step <= 1'b0;
            tail_valid <= 1'b0;
            tail_addr <= '0;
        end else begin
            case (state)
                COUNT_READ: begin
                    head_addr <= COUNT_WORD;
                    head_role <= ROLE_HOLD;
                    tail_valid <= 1'b0;
                end
                COV_ISSUE: begin
                    head_addr <= row_base + 9'(column);
                    head_role <= ROLE_PIXELS;
                    role_b <= ROLE_SUB;
                    shift_a <= 1'b1;
                    shift_b <= 1'b1;
                    stride_step <= 1'b0;
                    tail_valid <= 1'b0;
                end
                CHOL_ISSUE: begin
                    head_addr <= row_base + 9'(column);
                    head_role <= ROLE_PRELOAD;
                    role_b <= ROLE_SUB;
                    shift_a <= 1'b0;
                    shift_b <= 1'b0;
                    stride_step <= 1'b0;
                    tail_valid <= column != row;
                    tail_addr <= column_base + 9'(column);
                end
                INV_ROW: begin
                    head_addr <= row_base + 9'(row);
                    head_role <= ROLE_HOLD;
                    tail_valid <= 1'b0;
                end
                INV_ISSUE: begin
                    role_b <= ROLE_ADD;
                    shift_a <= 1'b0;
                    shift_b <= 1'b0;
                    stride_step <= 1'b1;
                    tail_valid <= 1'b0;
                end
                OFF_ISSUE: begin
                    role_b <= ROLE_ADD;
                    shift_a <= 1'b0;
                    shift_b <= 1'b1;
                    stride_step <= 1'b0;
                    tail_valid <= 1'b0;
                end
                FB_READ: begin
                    head_addr <= column > row ? SUM_BASE + 9'(row) : row_base + 9'(column);
                    head_role <= ROLE_HOLD;
                    tail_valid <= 1'b0;
                end
                default: begin
                end
            endcase
        end
    end

    // roles of outstanding reads, oldest first
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_head <= '0;
            queue_tail <= '0;
            outstanding <= '0;
            for (int e = 0; e < 8; e++) begin
                role_queue[e] <= '0;
            end
        end else begin
            if (bank_req && bank_gnt && !bank_write) begin
                role_queue[queue_tail] <= issue_role;
                queue_tail <= queue_tail + 3'd1;
            end
            if (bank_rvalid) begin
                queue_head <= queue_head + 3'd1;
            end
            outstanding <= outstanding + 4'(bank_req && bank_gnt && !bank_write) - 4'(bank_rvalid);
        end
    end

    assign return_role = role_queue[queue_head];
    assign return_data = return_role[3] ? bank_rdata << half : bank_rdata;

    // returned words
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            a_reg <= '0;
            data_reg <= '0;
        end else if (bank_rvalid) begin
            if (return_role[2:0] == ROLE_A) begin
                a_reg <= return_data;
            end
            if (return_role[2:0] == ROLE_HOLD) begin
                data_reg <= return_data;
            end
        end
    end

    // multiplier operands, a 32 x 32 product in two passes
    always_comb begin
        mac_start = 1'b0;
        mac_a = a_reg;
        mac_b = return_data;
        mac_unsigned = 1'b0;
        mac_negate = 1'b0;
        if (bank_rvalid && return_role[2:0] == ROLE_ADD) begin
            mac_start = 1'b1;
        end else if (bank_rvalid && return_role[2:0] == ROLE_SUB) begin
            mac_start = 1'b1;
            mac_negate = 1'b1;
        end else if (bank_rvalid && return_role[2:0] == ROLE_PIXELS) begin
            mac_start = 1'b1;
            mac_a = 32'(pixels) << exponent;
            mac_unsigned = 1'b1;
        end else begin
            case (state)
                SQUARE_MAC: begin
                    mac_start = 1'b1;
                    mac_a = 32'(pixels);
                    mac_b = 32'(pixels);
                end
                L_FINE: begin
                    mac_start = 1'b1;
                    mac_a = 32'($signed(fine[column]));
                    mac_b = partial;
                end
                L_MAC: begin
                    mac_start = 1'b1;
                    mac_a = data_reg;
                    mac_b = partial;
                end
                W_MAC: begin
                    mac_start = 1'b1;
                    mac_a = data_reg;
                    mac_b = partial;
                    mac_negate = 1'b1;
                end
                RS_SQUARE: begin
                    mac_start = 1'b1;
                    mac_a = y;
                    mac_b = y;
                end
                RS_CORRECT: begin
                    mac_start = 1'b1;
                    mac_a = 32'(mantissa);
                    mac_b = partial;
                    mac_negate = 1'b1;
                end
                RS_UPDATE: begin
                    mac_start = 1'b1;
                    mac_a = y;
                    mac_b = partial;
                    mac_unsigned = 1'b1;
                end
                LOGDET_MAC: begin
                    mac_start = 1'b1;
                    mac_a = LN2_Q30;
                    mac_b = 32'(log_multiple);
                end
                default: begin
                end
            endcase
        end
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            op_valid <= 1'b0;
            op_pass <= 1'b0;
            op_negate <= 1'b0;
            op_a <= '0;
            op_b <= '0;
            op_b_high <= '0;
        end else if (mac_start) begin
            op_valid <= 1'b1;
            op_pass <= 1'b0;
            op_negate <= mac_negate;
            op_a <= mac_a;
            op_b <= {1'b0, mac_b[15:0]};
            op_b_high <= {mac_b[31] && !mac_unsigned, mac_b[31:16]};
        end else if (op_valid && !op_pass) begin
            op_pass <= 1'b1;
            op_b <= op_b_high;
        end else begin
            op_valid <= 1'b0;
            op_pass <= 1'b0;
        end
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            m2_valid <= 1'b0;
            m2_pass <= 1'b0;
            m2_negate <= 1'b0;
            for (int q = 0; q < 4; q++) begin
                product[q] <= '0;
            end
        end else begin
            m2_valid <= op_valid;
            m2_pass <= op_pass;
            m2_negate <= op_negate;
            product[0] <= $signed({1'b0, op_a[15:0]}) * $signed({1'b0, op_b[7:0]});
            product[1] <= $signed({1'b0, op_a[15:0]}) * $signed(op_b[16:8]);
            product[2] <= $signed(op_a[31:16]) * $signed({1'b0, op_b[7:0]});
            product[3] <= $signed(op_a[31:16]) * $signed(op_b[16:8]);
        end
    end

    // four partial products join the accumulator through three carry-save
    // levels. the accumulator is kept in four 18-bit segments with carries
    // held for one cycle, so a settled value needs three quiet cycles after
    // the last product. a subtraction inverts the terms and adds its four
    // ones in the free low bits of the carry vectors and in segment 0.
    always_comb begin
        for (int q = 0; q < 4; q++) begin
            term[q] = '0;
            if (m2_valid) begin
                term[q] = 72'(product[q]) << (8 * q + (m2_pass ? 16 : 0));
                if (m2_negate) begin
                    term[q] = ~term[q];
                end
            end
        end
        save_sum[0] = acc ^ term[0] ^ term[1];
        save_carry[0] = {(acc[70:0] & term[0][70:0]) | (acc[70:0] & term[1][70:0]) | (term[0][70:0] & term[1][70:0]),
                         m2_valid && m2_negate};
        for (int l = 1; l < 3; l++) begin
            save_sum[l] = save_sum[l-1] ^ save_carry[l-1] ^ term[l+1];
            save_carry[l] = {(save_sum[l-1][70:0] & save_carry[l-1][70:0])
                             | (save_sum[l-1][70:0] & term[l+1][70:0])
                             | (save_carry[l-1][70:0] & term[l+1][70:0]),
                             m2_valid && m2_negate};
        end
        segment[0] = {1'b0, save_sum[2][17:0]} + {1'b0, save_carry[2][17:0]} + 19'(m2_valid && m2_negate);
        for (int s = 1; s < 4; s++) begin
            segment[s] = {1'b0, save_sum[2][18*s +: 18]} + {1'b0, save_carry[2][18*s +: 18]} + 19'(carry[s-1]);
        end
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            acc <= '0;
            carry <= '0;
        end else if (acc_load) begin
            acc <= acc_value;
            carry <= '0;
        end else begin
            acc <= {segment[3][17:0], segment[2][17:0], segment[1][17:0], segment[0][17:0]};
            carry <= {segment[2][18], segment[1][18], segment[0][18]};
        end
    end

    assign quiet = issue == ISSUE_IDLE && outstanding == '0 && !op_valid && !m2_valid && carry == '0;

    always_comb begin
        acc_load = 1'b0;
        acc_value = '0;
        if (bank_rvalid && return_role[2:0] == ROLE_PRELOAD) begin
            acc_load = 1'b1;
            acc_value = {{9{bank_rdata[31]}}, bank_rdata, 31'd0} | (72'd1 << 30);
        end else begin
            case (state)
                SQUARE_MAC: begin
                    acc_load = 1'b1;
                end
                COV_ISSUE: begin
                    acc_load = 1'b1;
                end
                L_FINE: begin
                    acc_load = 1'b1;
                    acc_value = 72'd1 << 28;
                end
                L_MAC: begin
                    acc_load = 1'b1;
                    acc_value = 72'($signed(acc) >>> 9);
                end
                RS_SQUARE: begin
                    acc_load = 1'b1;
                    acc_value = 72'd1 << 29;
                end
                RS_CORRECT: begin
                    acc_load = 1'b1;
                    acc_value = (72'd3 << 59) | (72'd1 << 28);
                end
                RS_UPDATE: begin
                    acc_load = 1'b1;
                    acc_value = 72'd1 << 30;
                end
                INV_ISSUE: begin
                    acc_load = 1'b1;
                    acc_value = 72'd1 << 29;
                end
                W_MAC: begin
                    acc_load = 1'b1;
                    acc_value = 72'd1 << 20;
                end
                OFF_ISSUE: begin
                    acc_load = 1'b1;
                end
                LOGDET_MAC: begin
                    acc_load = 1'b1;
                    acc_value = 72'($signed(log_fraction));
                end
                default: begin
                end
            endcase
        end
    end

    // results out of the accumulator
    always_comb begin
        case (state)
            SQUARE_WAIT: extract_select = 3'd0;
            CHOL_WAIT: extract_select = 3'd1;
            L_WAIT: extract_select = 3'd2;
            INV_WAIT: extract_select = 3'd3;
            W_WAIT: extract_select = 3'd4;
            RS_CORRECT_WAIT: extract_select = 3'd5;
            LOGDET_WAIT: extract_select = 3'd6;
            default: extract_select = 3'd3;
        endcase
        extract_overflow = 1'b0;
        case (extract_select)
            3'd0: begin
                extracted = acc[31:0];
            end
            3'd1: begin
                extracted = acc[62:31];
                extract_overflow = acc[71:62] != {10{acc[62]}};
            end
            3'd2: begin
                extracted = acc[51:20];
                extract_overflow = acc[71:51] != {21{acc[51]}};
            end
            3'd3: begin
                extracted = acc[61:30];
                extract_overflow = acc[71:61] != {11{acc[61]}};
            end
            3'd4: begin
                extracted = acc[52:21];
                extract_overflow = acc[71:52] != {20{acc[52]}};
            end
            3'd5: begin
                extracted = acc[60:29];
            end
            3'd6: begin
                extracted = acc[45:14];
            end
            default: begin
                extracted = acc[62:31];
            end
        endcase
    end

    // restoring divider on the magnitude of the accumulator
    assign magnitude = acc[71] ? ~acc : acc;
    assign trial = {1'b0, remainder, dividend[31]} - {2'b0, divisor};
    assign rounded_quotient = (33'(dividend) + 33'd1) >> 1;

    always_comb begin
        if (state == OFF_WAIT) begin
            divide_overflow = magnitude[71:58] != '0 || magnitude[57:42] >= 16'(pixels);
        end else begin
            divide_overflow = magnitude[71:38] != '0 || magnitude[37:22] >= square;
        end
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            divide_sign <= 1'b0;
            divide_offset <= 1'b0;
            divisor <= '0;
            remainder <= '0;
            dividend <= '0;
            divide_count <= '0;
        end else if (state == COV_WAIT && quiet) begin
            divide_sign <= acc[71];
            divide_offset <= 1'b0;
            divisor <= square;
            remainder <= magnitude[37:22];
            dividend <= {magnitude[21:0], 10'd0};
            divide_count <= 6'd32;
        end else if (state == OFF_WAIT && quiet) begin
            divide_sign <= acc[71];
            divide_offset <= 1'b1;
            divisor <= 16'(pixels);
            remainder <= magnitude[57:42];
            dividend <= {magnitude[41:26], 16'd0};
            divide_count <= 6'd16;
        end else if (state == DIVIDE) begin
            divide_count <= divide_count - 6'd1;
            if (!trial[17]) begin
                remainder <= trial[15:0];
                dividend <= {dividend[30:0], 1'b1};
            end else begin
                remainder <= {remainder[14:0], dividend[31]};
                dividend <= {dividend[30:0], 1'b0};
            end
        end
    end

    // shared right shifter, one guard bit for rounding
    always_comb begin
        shift_in = data_reg;
        shift_amount = 5'd15 - 5'(half);
        case (state)
            RS_ROUND: begin
                shift_in = y;
                shift_amount = 5'd9 - 5'(norm_shift);
            end
            RS_CHECK: begin
                shift_in = result;
            end
            W_CHECK: begin
                shift_in = result;
            end
            LOG_SHIFT: begin
                shift_in = {1'b0, log_x};
                shift_amount = log_k;
            end
            default: begin
            end
        endcase
    end

    assign shift_out = $signed({shift_in, 1'b0}) >>> shift_amount;

    // the rounding increment and every use of it come one cycle later
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            shifted <= '0;
        end else begin
            shifted <= shift_out;
        end
    end

    assign shift_round = 32'(($signed(shifted) + 33'sd1) >>> 1);

    // normalisation of the pivot
    always_comb begin
        leading = 5'd31;
        for (int b = 0; b < 31; b++) begin
            if (partial[b]) begin
                leading = 5'(30 - b);
            end
        end
    end

    assign pivot_shift = 4'(leading >> 1);
    assign normalized = partial[30:0] << (2 * pivot_shift);

    always_comb begin
        case (normalized[30:26])
            5'd8: seed = 9'd248;
            5'd9: seed = 9'd235;
            5'd10: seed = 9'd223;
            5'd11: seed = 9'd214;
            5'd12: seed = 9'd205;
            5'd13: seed = 9'd197;
            5'd14: seed = 9'd190;
            5'd15: seed = 9'd184;
            5'd16: seed = 9'd178;
            5'd17: seed = 9'd173;
            5'd18: seed = 9'd168;
            5'd19: seed = 9'd164;
            5'd20: seed = 9'd160;
            5'd21: seed = 9'd156;
            5'd22: seed = 9'd153;
            5'd23: seed = 9'd149;
            5'd24: seed = 9'd146;
            5'd25: seed = 9'd143;
            5'd26: seed = 9'd141;
            5'd27: seed = 9'd138;
            5'd28: seed = 9'd136;
            5'd29: seed = 9'd133;
            5'd30: seed = 9'd131;
            5'd31: seed = 9'd129;
            default: seed = 9'd256;
        endcase
    end

    // ln(1 + 2^-k) in units of 2^-30
    always_comb begin
        case (log_k)
            5'd1: log_entry = 30'd435364845;
            5'd2: log_entry = 30'd239598564;
            5'd3: log_entry = 30'd126468572;
            5'd4: log_entry = 30'd65095192;
            5'd5: log_entry = 30'd33040817;
            5'd6: log_entry = 30'd16647494;
            5'd7: log_entry = 30'd8356010;
            5'd8: log_entry = 30'd4186133;
            5'd9: log_entry = 30'd2095107;
            5'd10: log_entry = 30'd1048064;
            5'd11: log_entry = 30'd524160;
            5'd12: log_entry = 30'd262112;
            5'd13: log_entry = 30'd131064;
            5'd14: log_entry = 30'd65534;
            5'd15: log_entry = 30'd32768;
            5'd16: log_entry = 30'd16384;
            default: log_entry = '0;
        endcase
    end

    assign log_candidate = {1'b0, log_x} + shifted[32:1];
    assign log_rest = {1'b1, 31'd0} - {1'b0, log_x};

    // W_kk in Q0.40 is W_kk in Q0.31 times 2^9 plus these nine bits taken as
    // signed, since Q0.31 rounds to nearest. L_jk needs them because a wide
    // band leaves W_kk only about 20 bits in Q0.31.
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int b = 0; b < BANDS; b++) begin
                fine[b] <= '0;
            end
        end else if (state == RS_STORE) begin
            fine[row] <= 9'(y << norm_shift);
        end
    end

    // sequence
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            code <= '0;
            active_class <= '0;
            pixels <= '0;
            square <= '0;
            exponent <= '0;
            half <= '0;
            largest <= '0;
            diagonal_pass <= 1'b0;
            row <= '0;
            column <= '0;
            row_base <= '0;
            column_base <= '0;
            fb_addr <= '0;
            fb_data <= '0;
            partial <= '0;
            result <= '0;
            logdet <= '0;
            y <= '0;
            mantissa <= '0;
            norm_shift <= '0;
            rsqrt_step <= '0;
            log_x <= '0;
            log_fraction <= '0;
            log_multiple <= '0;
            log_k <= '0;
        end else begin
            case (state)
                IDLE: begin
                    if (cmd_valid) begin
                        active_class <= cmd_class;
                        state <= COUNT_READ;
                    end
                end

                COUNT_READ: begin
                    state <= COUNT_WAIT;
                end

                COUNT_WAIT: begin
                    if (quiet) begin
                        pixels <= data_reg[7:0];
                        if (data_reg[31]) begin
                            code <= RESULT_DAMAGED;
                            state <= FINISH;
                        end else if (data_reg[7:0] < MIN_PIXELS) begin
                            code <= RESULT_TOO_FEW;
                            state <= FINISH;
                        end else begin
                            state <= MARK;
                        end
                    end
                end

                MARK: begin
                    if (bank_gnt) begin
                        state <= SQUARE_MAC;
                    end
                end

                SQUARE_MAC: begin
                    exponent <= '0;
                    half <= '0;
                    state <= SQUARE_WAIT;
                end

                SQUARE_WAIT: begin
                    if (quiet) begin
                        square <= extracted[15:0];
                        largest <= '0;
                        diagonal_pass <= 1'b1;
                        row <= '0;
                        column <= '0;
                        row_base <= '0;
                        state <= COV_ISSUE;
                    end
                end

                // covariance, first the diagonal alone to find the exponent
                COV_ISSUE: begin
                    state <= COV_WAIT;
                end

                COV_WAIT: begin
                    if (quiet) begin
                        if (divide_overflow) begin
                            code <= RESULT_RANGE;
                            state <= FINISH;
                        end else begin
                            state <= DIVIDE;
                        end
                    end
                end

                DIVIDE: begin
                    if (divide_count == 6'd1) begin
                        state <= divide_offset ? OFF_RESULT : COV_RESULT;
                    end
                end

                COV_RESULT: begin
                    result <= divide_sign ? -rounded_quotient[31:0] : rounded_quotient[31:0];
                    if (!diagonal_pass) begin
                        state <= COV_WRITE;
                    end else begin
                        if (!divide_sign && rounded_quotient[30:0] > largest) begin
                            largest <= rounded_quotient[30:0];
                        end
                        if (row == 5'(BANDS - 1)) begin
                            state <= EXPONENT;
                        end else begin
                            row <= row + 5'd1;
                            column <= row + 5'd1;
                            row_base <= row_base + 9'(row) + 9'd1;
                            state <= COV_ISSUE;
                        end
                    end
                end

                COV_WRITE: begin
                    if (bank_gnt) begin
                        if (column != row) begin
                            column <= column + 5'd1;
                            state <= COV_ISSUE;
                        end else if (row != 5'(BANDS - 1)) begin
                            row <= row + 5'd1;
                            column <= '0;
                            row_base <= row_base + 9'(row) + 9'd1;
                            state <= COV_ISSUE;
                        end else begin
                            row <= '0;
                            column <= '0;
                            row_base <= '0;
                            column_base <= '0;
                            log_multiple <= -11'sd30 * $signed({6'd0, exponent});
                            log_fraction <= 40'd1 << 13;
                            state <= CHOL_ISSUE;
                        end
                    end
                end

                EXPONENT: begin
                    exponent <= 5'd18;
                    half <= 4'd9;
                    for (int b = 12; b <= 30; b++) begin
                        if (largest[b]) begin
                            exponent <= 5'((30 - b) & ~1);
                            half <= 4'((30 - b) >> 1);
                        end
                    end
                    diagonal_pass <= 1'b0;
                    row <= '0;
                    column <= '0;
                    row_base <= '0;
                    state <= COV_ISSUE;
                end

                // cholesky
                CHOL_ISSUE: begin
                    state <= CHOL_WAIT;
                end

                CHOL_WAIT: begin
                    if (quiet) begin
                        partial <= extracted;
                        if (extract_overflow) begin
                            code <= RESULT_RANGE;
                            state <= FINISH;
                        end else if (column != row) begin
                            state <= L_FINE;
                        end else begin
                            state <= PIVOT;
                        end
                    end
                end

                L_FINE: begin
                    state <= L_FINE_WAIT;
                end

                L_FINE_WAIT: begin
                    if (quiet) begin
                        state <= L_MAC;
                    end
                end

                L_MAC: begin
                    state <= L_WAIT;
                end

                L_WAIT: begin
                    if (quiet) begin
                        result <= extracted;
                        if (extract_overflow) begin
                            code <= RESULT_RANGE;
                            state <= FINISH;
                        end else begin
                            state <= CHOL_WRITE;
                        end
                    end
                end

                CHOL_WRITE: begin
                    if (bank_gnt) begin
                        if (column != row) begin
                            column <= column + 5'd1;
                            column_base <= column_base + 9'(column) + 9'd1;
                            state <= CHOL_ISSUE;
                        end else begin
                            log_x <= mantissa[30] ? mantissa : {mantissa[29:0], 1'b0};
                            log_multiple <= log_multiple + 11'sd21 - 11'(2 * norm_shift) + 11'(mantissa[30]);
                            log_k <= 5'd1;
                            state <= LOG_SHIFT;
                        end
                    end
                end

                PIVOT: begin
                    mantissa <= normalized;
                    y <= 32'(seed) << 22;
                    norm_shift <= pivot_shift;
                    rsqrt_step <= '0;
                    if ($signed(partial) <= 0) begin
                        code <= RESULT_PIVOT;
                        state <= FINISH;
                    end else if (partial < (32'd2048 << exponent)) begin
                        code <= RESULT_RANGE;
                        state <= FINISH;
                    end else begin
                        state <= RS_SQUARE;
                    end
                end

                RS_SQUARE: begin
                    state <= RS_SQUARE_WAIT;
                end

                RS_SQUARE_WAIT: begin
                    if (quiet) begin
                        partial <= acc[61:30];
                        state <= RS_CORRECT;
                    end
                end

                RS_CORRECT: begin
                    state <= RS_CORRECT_WAIT;
                end

                RS_CORRECT_WAIT: begin
                    if (quiet) begin
                        partial <= extracted;
                        state <= RS_UPDATE;
                    end
                end

                RS_UPDATE: begin
                    state <= RS_UPDATE_WAIT;
                end

                RS_UPDATE_WAIT: begin
                    if (quiet) begin
                        y <= acc[62:31];
                        rsqrt_step <= rsqrt_step + 2'd1;
                        state <= rsqrt_step == 2'd2 ? RS_ROUND : RS_SQUARE;
                    end
                end

                RS_ROUND: begin
                    state <= RS_STORE;
                end

                RS_STORE: begin
                    result <= shift_round;
                    state <= RS_CHECK;
                end

                RS_CHECK: begin
                    state <= RS_TEST;
                end

                RS_TEST: begin
                    if ($signed(shift_round) > 32767) begin
                        code <= RESULT_RANGE;
                        state <= FINISH;
                    end else begin
                        state <= CHOL_WRITE;
                    end
                end

                LOG_SHIFT: begin
                    state <= LOG_STEP;
                end

                // the step is taken only while x stays below 2
                LOG_STEP: begin
                    if (!log_candidate[31]) begin
                        log_x <= log_candidate[30:0];
                        log_fraction <= log_fraction - 40'(log_entry);
                    end
                    log_k <= log_k + 5'd1;
                    state <= log_k == 5'd16 ? LOG_END : LOG_SHIFT;
                end

                LOG_END: begin
                    log_fraction <= log_fraction - 40'(log_rest[31:1]);
                    if (row != 5'(BANDS - 1)) begin
                        row <= row + 5'd1;
                        column <= '0;
                        row_base <= row_base + 9'(row) + 9'd1;
                        column_base <= '0;
                        state <= CHOL_ISSUE;
                    end else begin
                        row <= 5'd1;
                        column <= '0;
                        row_base <= 9'd1;
                        column_base <= '0;
                        state <= INV_ROW;
                    end
                end

                // inverse, row by row
                INV_ROW: begin
                    state <= INV_ROW_WAIT;
                end

                INV_ROW_WAIT: begin
                    if (quiet) begin
                        state <= INV_ISSUE;
                    end
                end

                INV_ISSUE: begin
                    state <= INV_WAIT;
                end

                INV_WAIT: begin
                    if (quiet) begin
                        partial <= extracted;
                        if (extract_overflow) begin
                            code <= RESULT_RANGE;
                            state <= FINISH;
                        end else begin
                            state <= W_MAC;
                        end
                    end
                end

                W_MAC: begin
                    state <= W_WAIT;
                end

                W_WAIT: begin
                    if (quiet) begin
                        result <= extracted;
                        if (extract_overflow) begin
                            code <= RESULT_RANGE;
                            state <= FINISH;
                        end else begin
                            state <= W_CHECK;
                        end
                    end
                end

                W_CHECK: begin
                    state <= W_TEST;
                end

                W_TEST: begin
                    if ($signed(shift_round) > 32767 || $signed(shift_round) < -32768) begin
                        code <= RESULT_RANGE;
                        state <= FINISH;
                    end else begin
                        state <= INV_WRITE;
                    end
                end

                INV_WRITE: begin
                    if (bank_gnt) begin
                        if (column + 5'd1 != row) begin
                            column <= column + 5'd1;
                            column_base <= column_base + 9'(column) + 9'd1;
                            state <= INV_ISSUE;
                        end else if (row != 5'(BANDS - 1)) begin
                            row <= row + 5'd1;
                            column <= '0;
                            row_base <= row_base + 9'(row) + 9'd1;
                            column_base <= '0;
                            state <= INV_ROW;
                        end else begin
                            state <= OFF_ISSUE;
                        end
                    end
                end

                // offsets, last row first
                OFF_ISSUE: begin
                    state <= OFF_WAIT;
                end

                OFF_WAIT: begin
                    if (quiet) begin
                        if (divide_overflow) begin
                            code <= RESULT_RANGE;
                            state <= FINISH;
                        end else begin
                            state <= DIVIDE;
                        end
                    end
                end

                OFF_RESULT: begin
                    result <= divide_sign ? -rounded_quotient[31:0] : rounded_quotient[31:0];
                    if (rounded_quotient[15]) begin
                        code <= RESULT_RANGE;
                        state <= FINISH;
                    end else begin
                        state <= OFF_WRITE;
                    end
                end

                OFF_WRITE: begin
                    if (bank_gnt) begin
                        if (row != 5'd0) begin
                            row <= row - 5'd1;
                            row_base <= row_base - 9'(row);
                            state <= OFF_ISSUE;
                        end else begin
                            state <= LOGDET_MAC;
                        end
                    end
                end

                LOGDET_MAC: begin
                    state <= LOGDET_WAIT;
                end

                LOGDET_WAIT: begin
                    if (quiet) begin
                        logdet <= extracted;
                        state <= ENABLE_OFF;
                    end
                end

                // factor-bank rewrite
                ENABLE_OFF: begin
                    fb_addr <= 9'd511;
                    fb_data <= '0;
                    state <= FB_FIRST;
                end

                FB_FIRST: begin
                    if (fb_wr_ready) begin
                        fb_addr <= '0;
                        row <= '0;
                        column <= '0;
                        row_base <= '0;
                        state <= FB_READ;
                    end
                end

                FB_READ: begin
                    state <= FB_WAIT;
                end

                FB_WAIT: begin
                    if (quiet) begin
                        state <= FB_CONVERT;
                    end
                end

                FB_CONVERT: begin
                    state <= FB_ROUND;
                end

                FB_ROUND: begin
                    fb_data <= column > row ? data_reg[15:0] : shift_round[15:0];
                    state <= FB_WRITE;
                end

                FB_WRITE: begin
                    if (fb_wr_ready) begin
                        fb_addr <= fb_addr + 9'd1;
                        if (column <= row) begin
                            column <= column + 5'd1;
                            state <= FB_READ;
                        end else if (row != 5'(BANDS - 1)) begin
                            row <= row + 5'd1;
                            column <= '0;
                            row_base <= row_base + 9'(row) + 9'd1;
                            state <= FB_READ;
                        end else begin
                            fb_data <= logdet[31:16];
                            state <= FB_LOGDET_HIGH;
                        end
                    end
                end

                FB_LOGDET_HIGH: begin
                    if (fb_wr_ready) begin
                        fb_addr <= fb_addr + 9'd1;
                        fb_data <= logdet[15:0];
                        state <= FB_LOGDET_LOW;
                    end
                end

                FB_LOGDET_LOW: begin
                    if (fb_wr_ready) begin
                        fb_addr <= 9'd511;
                        fb_data <= 16'hA5C3;
                        state <= FB_LAST;
                    end
                end

                FB_LAST: begin
                    if (fb_wr_ready) begin
                        state <= FB_DRAIN;
                    end
                end

                FB_DRAIN: begin
                    if (!fb_wr_busy) begin
                        state <= ENABLE_ON;
                    end
                end

                ENABLE_ON: begin
                    code <= RESULT_DONE;
                    state <= FINISH;
                end

                FINISH: begin
                    if (bank_gnt || code == RESULT_TOO_FEW) begin
                        state <= IDLE;
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    assign enable_clear = state == ENABLE_OFF;
    assign enable_set = state == ENABLE_ON;
    assign enable_class = active_class;

    assign fb_wr_valid = state == FB_FIRST || state == FB_WRITE || state == FB_LOGDET_HIGH
                      || state == FB_LOGDET_LOW || state == FB_LAST;
    assign fb_wr_class = active_class;
    assign fb_wr_addr = fb_addr;
    assign fb_wr_data = fb_data;

    // outcome, a refused command reported after a run that ends with it
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            engine_done <= 1'b0;
            engine_result <= '0;
            engine_class <= '0;
            refuse_pending <= 1'b0;
            refused_class <= '0;
        end else begin
            engine_done <= 1'b0;
            if (cmd_valid && state != IDLE) begin
                refused_class <= cmd_class;
            end
            if (state == FINISH && (bank_gnt || code == RESULT_TOO_FEW)) begin
                engine_done <= 1'b1;
                engine_result <= code;
                engine_class <= active_class;
                refuse_pending <= cmd_valid || refuse_pending;
            end else if ((cmd_valid && state != IDLE) || refuse_pending) begin
                engine_done <= 1'b1;
                engine_result <= RESULT_BUSY;
                engine_class <= cmd_valid && state != IDLE ? cmd_class : refused_class;
                refuse_pending <= 1'b0;
            end
        end
    end

endmodule
