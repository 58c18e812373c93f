// CTU-local neighbour motion

module motion_neighbour_store (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // change of CTU: the right column becomes the left column
  input  logic              flip,

  // three neighbouring entries from window_base, and one more entry: the reference use
  // of both lists, and the vector of list read_list
  input  logic [5:0]        window_base,
  input  logic [5:0]        single_entry,
  input  logic              read_list,
  output logic [2:0][6:0]   window_usage,
  output logic [2:0][31:0]  window_vector,
  output logic [6:0]        single_usage,
  output logic [31:0]       single_vector,

  // entries write_low to write_high take write_cell
  input  logic              write_valid,
  input  logic [5:0]        write_low,
  input  logic [5:0]        write_high,
  input  logic [70:0]       write_cell,

  // entry 32, the cell above the CTU's last column
  output logic [70:0]       corner_cell
);

  // Entry e holds the last decoded cell on diagonal x - y = e - 16 of the CTU, which
  // covers the left column (e < 16), the above row (e >= 16) and every cell that a
  // later CU takes as a neighbour. Entries 0 to 31 sit in a ring at place
  // e ^ (16 * parity), so that a change of CTU moves the right column (16 to 31) to
  // the left column (0 to 15) by a flip of the parity alone. Entries 32 and 33 lie
  // above the CTU's right edge and never rotate.
  logic              parity;
  // Each cell has its own gated clock, which Verilator accepts only once it splits the
  // arrays by cell. Read them at constant indices, so that the split holds.
  logic [31:0][70:0] ring /* verilator split_var */;
  logic [1:0][70:0]  far /* verilator split_var */;

  logic [33:0] hit;
  logic [31:0] ring_hit;
  logic [31:0] ring_clk;
  logic [1:0]  far_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parity <= 1'b0;
    end else if (flip) begin
      parity <= ~parity;
    end
  end

  // Decode the written range, then rotate it onto the ring
  always_comb begin
    for (int e = 0; e < 34; e++) begin
      hit[e] = write_valid && 6'(e) >= write_low && 6'(e) <= write_high;
    end
    for (int p = 0; p < 32; p++) begin
      ring_hit[p] = parity ? hit[p ^ 16] : hit[p];
    end
  end

  // Clock each ring cell only when it is written
  for (genvar p = 0; p < 32; p++) begin : g_ring
    clock_gate u_gate (
      .clk         (clk),
      .enable      (ring_hit[p]),
      .test_enable (scan_en),
      .gated_clk   (ring_clk[p])
    );

    always_ff @(posedge ring_clk[p]) begin
      ring[p] <= write_cell;
    end
  end

  // Clock each far cell only when it is written
  for (genvar f = 0; f < 2; f++) begin : g_far
    clock_gate u_gate (
      .clk         (clk),
      .enable      (hit[32 + f]),
      .test_enable (scan_en),
      .gated_clk   (far_clk[f])
    );

    always_ff @(posedge far_clk[f]) begin
      far[f] <= write_cell;
    end
  end

  assign corner_cell = far[0];

  // Keep the usage and one list's vector of every entry for the reads
  logic [31:0][38:0] ring_read;
  logic [1:0][38:0]  far_read;

  for (genvar p = 0; p < 32; p++) begin : g_ring_read
    assign ring_read[p] = {ring[p][70:64], read_list ? ring[p][63:32] : ring[p][31:0]};
  end
  for (genvar f = 0; f < 2; f++) begin : g_far_read
    assign far_read[f] = {far[f][70:64], read_list ? far[f][63:32] : far[f][31:0]};
  end

  // Read three places of the ring from window_base with a rotating shifter
  logic [4:0]        start;
  logic [17:0][38:0] shift16;
  logic [9:0][38:0]  shift8;
  logic [5:0][38:0]  shift4;
  logic [3:0][38:0]  shift2;
  logic [2:0][38:0]  shift1;
  logic [2:0][38:0]  window_read;
  logic [38:0]       single_read;

  assign start = window_base[4:0] ^ {parity, 4'b0000};

  always_comb begin
    for (int i = 0; i < 18; i++) begin
      shift16[i] = start[4] ? ring_read[(i + 16) % 32] : ring_read[i];
    end
    for (int i = 0; i < 10; i++) begin
      shift8[i] = start[3] ? shift16[i + 8] : shift16[i];
    end
    for (int i = 0; i < 6; i++) begin
      shift4[i] = start[2] ? shift8[i + 4] : shift8[i];
    end
    for (int i = 0; i < 4; i++) begin
      shift2[i] = start[1] ? shift4[i + 2] : shift4[i];
    end
    for (int i = 0; i < 3; i++) begin
      shift1[i] = start[0] ? shift2[i + 1] : shift2[i];
    end
  end

  // The window reaches entry 32 only from base 30
  always_comb begin
    window_read = shift1;
    if (window_base == 6'd30) begin
      window_read[2] = far_read[0];
    end
    for (int k = 0; k < 3; k++) begin
      {window_usage[k], window_vector[k]} = window_read[k];
    end
  end

  always_comb begin
    if (single_entry[5]) begin
      single_read = far_read[single_entry[0]];
    end else begin
      single_read = ring_read[single_entry[4:0] ^ {parity, 4'b0000}];
    end
    {single_usage, single_vector} = single_read;
  end

endmodule
