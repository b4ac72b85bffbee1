// ============================================================================
// tracker_order.sv : ECO fringe-order logic behind the tracker loop sum
// ============================================================================
module tracker_order (
    // loop sum S = predecessor + loop_offset, the operands' bits 31 to 26,
    // and the integer part of U
    input  logic [31:0] S,
    input  logic [31:26] predecessor_upper,
    input  logic [31:26] offset_upper,
    input  logic [15:0] unwrap_integer,
    // loop stage controls
    input  logic        present,
    input  logic        valid,
    input  logic        direct,
    // held values of the enabled registers
    input  logic [15:0] history,
    input  logic [15:0] record,
    input  logic        record_correction,
    input  logic        write_correction,
    input  logic        record_jump,
    // integer part of P, both polarities
    output logic [15:0] position_integer,
    output logic [15:0] position_integer_n,
    output logic        correction,
    // next values of the loop, history and record registers
    output logic [15:0] predecessor_next,
    output logic [15:0] history_next,
    output logic [15:0] record_next,
    output logic        record_correction_next,
    output logic        write_correction_next,
    output logic        record_jump_next
);

    // ABC maps the design as if every input arrived at once, and it moved
    // the compares to the head of the carry chains. The base's loop sum is
    // a ripple: on the routed base of the reset mend, S[16] settles at
    // 9.1 ns and each bit above it some 0.15 to 0.25 ns after the one
    // below, S[22] at 10.0 ns, S[25] at 10.5 ns, S[26] at 10.6 ns, and
    // S[30] and S[31] at 11.4 ns, which left too little of the cycle for
    // the compares, the toggle select, the XOR and the register selects.
    // So the order logic does not wait for S[31:27]. It adds the operands'
    // bits 31 to 26 itself, for either carry into bit 26, from registers
    // that settle at the start of the cycle; the carry that S has taken is
    // S[26] ^ predecessor[26] ^ loop_offset[26], so S[26] selects between
    // the two results in the compares' last gate.
    //
    // Kept nets alone did not hold the order in which S settles (ABC put
    // S[30] behind three gates and S[28] behind four 4-input gates, and
    // merged the toggle select into the compares' fan-out), so every gate
    // that a bit of S[26:20] passes is a library cell, and ABC maps only
    // the parts on S[19:0], the upper sums, the carry and borrow chains of
    // U and the register selects:
    //   - S[26] passes one mux, S[25:23] four gates and S[22:20] five;
    //   - each compare's last gate is built three times, each copy driving
    //     the toggle selects of five or six bits, within the kit's fan-out
    //     limit of 8;
    //   - then one a22oi and one XOR give each bit of P's integer part.

    // Compares on S against 0x1199A, -0x199A, 0x20000 and -0x10000:
    //   order_up   = S > 0x1199A  = ~S[31] & (|S[30:17] | S[16] & S[15:0] > 0x199A)
    //   order_down = S < -0x199A  =  S[31] & (~&S[30:16] | S[15:0] < 0xE666)
    //   jump       = S >= 0x20000 or S < -0x10000
    //              = ~S[31] & (|S[30:18] | S[17] & |S[16:0]) | S[31] & ~&S[30:16]
    // With upper = S[31:26] for one value of S[26]:
    //   order_up   = ~upper[31] & ~(~|upper[30:26] & up_none)
    //   order_down = upper[31] & ~(&upper[30:26] & down_all)
    // where up_none = ~(|S[25:17] | S[16] & S[15:0] > 0x199A) and
    // down_all = &S[25:16] & S[15:0] >= 0xE666. Their parts:
    //   up_low = |S[19:17] | S[16] & S[15:0] > 0x199A, up_none_22 the
    //   same over S[22:17], not inverted; down_low = &S[19:16] &
    //   S[15:0] >= 0xE666, down_nand_22 the same over S[22:16], inverted;
    //   jump_up_low, jump_up_none_22, jump_up_none, jump_down_low,
    //   jump_down_nand_22 and jump_down_all the same for the jump limits.
    logic [31:26] upper_carry_0, upper_carry_1;
    (* keep *) logic [1:0]  upper_sign;      // upper[31] for S[26] = 0, 1
    (* keep *) logic [1:0]  upper_sign_n;
    (* keep *) logic [1:0]  upper_none;      // ~|upper[30:26]
    (* keep *) logic [1:0]  upper_all;       // &upper[30:26]
    (* keep *) logic        up_low;
    (* keep *) logic        down_low;
    (* keep *) logic        jump_up_low;
    (* keep *) logic        jump_down_low;
    (* keep *) logic        jump_up_none;
    (* keep *) logic        jump_down_all;
    (* keep *) logic [1:0]  jump_for;        // jump for S[26] = 0, 1
    (* keep *) logic [15:1] all_ones;
    (* keep *) logic [15:1] all_zeros;
    logic        none_25_23, nand_25_23;
    logic        up_none_22, up_none, down_nand_22, down_all;
    logic        jump_up_none_22, jump_down_nand_22;
    logic [1:0]  up_for, down_for;
    logic [2:0]  order_up_copy;
    logic [2:0]  order_down_copy;
    logic [15:0] toggle_n;

    assign upper_carry_0 = predecessor_upper + offset_upper;
    assign upper_carry_1 = predecessor_upper + offset_upper + 6'd1;
    for (genvar v = 0; v < 2; v++) begin : g_upper
        // the carry into bit 26 is S[26] ^ predecessor[26] ^ loop_offset[26]
        logic [31:26] upper;
        assign upper = ((v == 1) ^ predecessor_upper[26] ^ offset_upper[26]) ? upper_carry_1 : upper_carry_0;
        assign upper_sign[v] = upper[31];
        assign upper_sign_n[v] = ~upper[31];
        assign upper_none[v] = ~(|upper[30:26]);
        assign upper_all[v] = &upper[30:26];
        assign jump_for[v] = upper[31] ? ~(upper_all[v] & jump_down_all) : ~(upper_none[v] & jump_up_none);
    end

    assign up_low = (|S[19:17]) | (S[16] & (S[15:0] > 16'h199A));
    assign down_low = (&S[19:16]) & (S[15:0] >= 16'hE666);
    assign jump_up_low = (|S[19:18]) | (S[17] & (|S[16:0]));
    assign jump_down_low = &S[19:16];

    sg13g2_nor3_1  u_none_25_23 (.A(S[25]), .B(S[24]), .C(S[23]), .Y(none_25_23));
    sg13g2_nand3_1 u_nand_25_23 (.A(S[25]), .B(S[24]), .C(S[23]), .Y(nand_25_23));

    sg13g2_nor4_1  u_up_none_22   (.A(S[22]), .B(S[21]), .C(S[20]), .D(up_low), .Y(up_none_22));
    sg13g2_and2_1  u_up_none      (.A(none_25_23), .B(up_none_22), .X(up_none));
    sg13g2_nand4_1 u_down_nand_22 (.A(S[22]), .B(S[21]), .C(S[20]), .D(down_low), .Y(down_nand_22));
    sg13g2_nor2_1  u_down_all     (.A(nand_25_23), .B(down_nand_22), .Y(down_all));

    sg13g2_nor4_1  u_jump_up_none_22   (.A(S[22]), .B(S[21]), .C(S[20]), .D(jump_up_low), .Y(jump_up_none_22));
    sg13g2_and2_1  u_jump_up_none      (.A(none_25_23), .B(jump_up_none_22), .X(jump_up_none));
    sg13g2_nand4_1 u_jump_down_nand_22 (.A(S[22]), .B(S[21]), .C(S[20]), .D(jump_down_low), .Y(jump_down_nand_22));
    sg13g2_nor2_1  u_jump_down_all     (.A(nand_25_23), .B(jump_down_nand_22), .Y(jump_down_all));

    for (genvar v = 0; v < 2; v++) begin : g_for
        sg13g2_a21oi_1 u_up   (.A1(upper_none[v]), .A2(up_none), .B1(upper_sign[v]), .Y(up_for[v]));
        sg13g2_a21oi_1 u_down (.A1(upper_all[v]), .A2(down_all), .B1(upper_sign_n[v]), .Y(down_for[v]));
    end
    for (genvar c = 0; c < 3; c++) begin : g_order
        sg13g2_mux2_1 u_up   (.A0(up_for[0]), .A1(up_for[1]), .S(S[26]), .X(order_up_copy[c]));
        sg13g2_mux2_1 u_down (.A0(down_for[0]), .A1(down_for[1]), .S(S[26]), .X(order_down_copy[c]));
    end
    sg13g2_mux2_1 u_jump (.A0(jump_for[0]), .A1(jump_for[1]), .S(S[26]), .X(jump));

    // U[31:16] + 1 and - 1 as a toggle of bit k. The carry and borrow
    // chains depend on the loop register alone, so only the toggle select
    // and one XOR follow the compares. Bit 0 toggles on either order, bit k
    // on order_up where U[k-1:0] is all ones and on order_down where it is
    // all zeros.
    assign all_ones[1] = unwrap_integer[0];
    assign all_zeros[1] = ~unwrap_integer[0];
    for (genvar k = 2; k < 16; k++) begin : g_chain
        assign all_ones[k] = all_ones[k - 1] & unwrap_integer[k - 1];
        assign all_zeros[k] = all_zeros[k - 1] & ~unwrap_integer[k - 1];
    end

    sg13g2_nor2_1 u_toggle_0 (.A(order_up_copy[0]), .B(order_down_copy[0]), .Y(toggle_n[0]));
    for (genvar k = 1; k < 16; k++) begin : g_toggle
        localparam int C = k < 6 ? 0 : (k < 11 ? 1 : 2);
        sg13g2_a22oi_1 u_toggle (.A1(order_up_copy[C]), .A2(all_ones[k]), .B1(order_down_copy[C]), .B2(all_zeros[k]),
                                 .Y(toggle_n[k]));
    end
    for (genvar k = 0; k < 16; k++) begin : g_position
        sg13g2_xnor2_1 u_position   (.A(unwrap_integer[k]), .B(toggle_n[k]), .Y(position_integer[k]));
        sg13g2_xor2_1  u_position_n (.A(unwrap_integer[k]), .B(toggle_n[k]), .X(position_integer_n[k]));
    end
    assign correction = present & ~toggle_n[0];

    // Register inputs
    assign predecessor_next = direct ? 16'd0 : position_integer;
    assign history_next = valid ? position_integer : history;
    assign record_next = valid ? (present ? position_integer : 16'd0) : record;
    assign record_correction_next = valid ? correction : record_correction;
    assign write_correction_next = valid ? correction : write_correction;
    assign record_jump_next = valid ? (present & jump) : record_jump;

endmodule
