// Gather slice

module agu_slice #(
  parameter int REORDER_DEPTH = agu_pkg::REORDER_DEPTH
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         wr_valid,
  input  logic [1:0]   wr_bank,
  input  logic [7:0]   wr_row,
  input  logic [255:0] wr_data,
  input  logic [7:0]   wr_scale,
  input  logic [11:0]  wr_token,

  input  logic         rd_valid,
  input  logic [1:0]   rd_bank,
  input  logic [7:0]   rd_row,
  input  logic [7:0]   rd_tag,
  input  logic [4:0]   rd_beat,
  input  logic [11:0]  rd_token,

  input  logic         sc_valid,
  input  logic [1:0]   sc_bank,
  input  logic [7:0]   sc_row,
  input  logic [7:0]   sc_tag,
  output logic         sc_ret_valid,
  output logic         sc_ret_ok,
  output logic [7:0]   sc_ret_scale,
  output logic [2:0]   sc_ret_tile,

  input  logic         ex_valid,
  input  logic [2:0]   ex_tile,
  input  logic [7:0]   ex_scale,

  input  logic [4:0]   dr_head,
  output logic         dr_valid,
  output logic [255:0] dr_data,
  output logic         dr_error,

  input  logic [3:0]   cfg_bias,
  input  logic [1:0]   cfg_inject,

  output logic         st_parity,
  output logic         st_sparity,
  output logic         st_token,
  output logic         st_nan,
  output logic         st_scale,
  output logic         st_tag,

  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [2:0]   scan_in,
  output logic [2:0]   scan_out
);

  logic                    reset_n;

  logic                    write_valid;
  logic [1:0]              write_bank;
  logic [7:0]              write_row;
  logic [255:0]            write_data;
  logic [31:0]             write_word;

  logic [3:0]              elem_enable;
  logic [3:0]              elem_write;
  logic [3:0][7:0]         elem_address;
  logic [3:0][255:0]       elem_read_data;
  logic [3:0]              scale_enable;
  logic [3:0]              scale_write;
  logic [3:0][7:0]         scale_address;
  logic [3:0][31:0]        scale_read_word;
  logic [3:0][28:0]        scale_read_data;

  logic                    element_valid;
  logic [255:0]            element_data;
  logic [7:0]              element_tag;
  logic [2:0]              lookup_tile;
  logic [4:0]              element_beat;
  logic [11:0]             element_token;
  logic                    element_nan;
  logic                    scale_valid;
  logic [28:0]             scale_word;
  logic [7:0]              scale_tag;

  logic [7:0]              head_scale;
  logic [11:0]             head_token;
  logic [7:0]              head_parity;
  logic                    head_word_error;
  logic                    tag_mismatch;

  logic                    check_valid;
  logic [4:0]              check_beat;
  logic signed [5:0]       check_shift;
  logic                    check_kill;
  logic                    check_error;
  logic [255:0]            rescaled;

  // retime the reset once
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Scan chains are stitched by the flow, so the scan ports are placeholders
  // here.
  assign scan_out = 3'b000;

  // Bits 31:29 of the scale word are written as zero and never read.
  for (genvar bank = 0; bank < 4; bank++) begin : gen_scale_bits
    assign scale_read_data[bank] = scale_read_word[bank][28:0];
  end

  // write port
  agu_slice_write u_write (
    .clk         (clk),
    .rst_n       (reset_n),
    .wr_valid    (wr_valid),
    .wr_bank     (wr_bank),
    .wr_row      (wr_row),
    .wr_data     (wr_data),
    .wr_scale    (wr_scale),
    .wr_token    (wr_token),
    .cfg_inject  (cfg_inject),
    .write_valid (write_valid),
    .write_bank  (write_bank),
    .write_row   (write_row),
    .write_data  (write_data),
    .write_word  (write_word)
  );

  // read ports and bank steering
  agu_slice_read u_read (
    .clk             (clk),
    .rst_n           (reset_n),
    .rd_valid        (rd_valid),
    .rd_bank         (rd_bank),
    .rd_row          (rd_row),
    .rd_tag          (rd_tag),
    .rd_beat         (rd_beat),
    .rd_token        (rd_token),
    .sc_valid        (sc_valid),
    .sc_bank         (sc_bank),
    .sc_row          (sc_row),
    .sc_tag          (sc_tag),
    .write_valid     (write_valid),
    .write_bank      (write_bank),
    .write_row       (write_row),
    .elem_enable     (elem_enable),
    .elem_write      (elem_write),
    .elem_address    (elem_address),
    .elem_read_data  (elem_read_data),
    .scale_enable    (scale_enable),
    .scale_write     (scale_write),
    .scale_address   (scale_address),
    .scale_read_data (scale_read_data),
    .element_valid   (element_valid),
    .element_data    (element_data),
    .element_tag     (element_tag),
    .lookup_tile     (lookup_tile),
    .element_beat    (element_beat),
    .element_token   (element_token),
    .scale_valid     (scale_valid),
    .scale_word      (scale_word),
    .scale_tag       (scale_tag)
  );

  // memories
  agu_sram_elem u_bank0_elem_lo (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .enable     (elem_enable[0]),
    .write      (elem_write[0]),
    .address    (elem_address[0]),
    .write_data (write_data[127:0]),
    .read_data  (elem_read_data[0][127:0])
  );

  agu_sram_elem u_bank0_elem_hi (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .enable     (elem_enable[0]),
    .write      (elem_write[0]),
    .address    (elem_address[0]),
    .write_data (write_data[255:128]),
    .read_data  (elem_read_data[0][255:128])
  );

  agu_sram_scale u_bank0_scale (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .enable     (scale_enable[0]),
    .write      (scale_write[0]),
    .address    (scale_address[0]),
    .write_data (write_word),
    .read_data  (scale_read_word[0])
  );

  agu_sram_elem u_bank1_elem_lo (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .enable     (elem_enable[1]),
    .write      (elem_write[1]),
    .address    (elem_address[1]),
    .write_data (write_data[127:0]),
    .read_data  (elem_read_data[1][127:0])
  );

  agu_sram_elem u_bank1_elem_hi (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .enable     (elem_enable[1]),
    .write      (elem_write[1]),
    .address    (elem_address[1]),
    .write_data (write_data[255:128]),
    .read_data  (elem_read_data[1][255:128])
  );

  agu_sram_scale u_bank1_scale (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .enable     (scale_enable[1]),
    .write      (scale_write[1]),
    .address    (scale_address[1]),
    .write_data (write_word),
    .read_data  (scale_read_word[1])
  );

  agu_sram_elem u_bank2_elem_lo (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .enable     (elem_enable[2]),
    .write      (elem_write[2]),
    .address    (elem_address[2]),
    .write_data (write_data[127:0]),
    .read_data  (elem_read_data[2][127:0])
  );

  agu_sram_elem u_bank2_elem_hi (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .enable     (elem_enable[2]),
    .write      (elem_write[2]),
    .address    (elem_address[2]),
    .write_data (write_data[255:128]),
    .read_data  (elem_read_data[2][255:128])
  );

  agu_sram_scale u_bank2_scale (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .enable     (scale_enable[2]),
    .write      (scale_write[2]),
    .address    (scale_address[2]),
    .write_data (write_word),
    .read_data  (scale_read_word[2])
  );

  agu_sram_elem u_bank3_elem_lo (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .enable     (elem_enable[3]),
    .write      (elem_write[3]),
    .address    (elem_address[3]),
    .write_data (write_data[127:0]),
    .read_data  (elem_read_data[3][127:0])
  );

  agu_sram_elem u_bank3_elem_hi (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .enable     (elem_enable[3]),
    .write      (elem_write[3]),
    .address    (elem_address[3]),
    .write_data (write_data[255:128]),
    .read_data  (elem_read_data[3][255:128])
  );

  agu_sram_scale u_bank3_scale (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .enable     (scale_enable[3]),
    .write      (scale_write[3]),
    .address    (scale_address[3]),
    .write_data (write_word),
    .read_data  (scale_read_word[3])
  );

  // scale queue and scale return
  agu_scale_queue u_scale_queue (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .scale_valid     (scale_valid),
    .scale_word      (scale_word),
    .scale_tag       (scale_tag),
    .pop             (element_valid),
    .pop_tag         (element_tag),
    .head_scale      (head_scale),
    .head_token      (head_token),
    .head_parity     (head_parity),
    .head_word_error (head_word_error),
    .tag_mismatch    (tag_mismatch),
    .sc_ret_valid    (sc_ret_valid),
    .sc_ret_ok       (sc_ret_ok),
    .sc_ret_scale    (sc_ret_scale),
    .sc_ret_tile     (sc_ret_tile)
  );

  // pairing, checks and shift amount
  agu_slice_check u_check (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .ex_valid        (ex_valid),
    .ex_tile         (ex_tile),
    .ex_scale        (ex_scale),
    .cfg_bias        (cfg_bias),
    .element_valid   (element_valid),
    .element_data    (element_data),
    .lookup_tile     (lookup_tile),
    .element_beat    (element_beat),
    .element_token   (element_token),
    .element_nan     (element_nan),
    .head_scale      (head_scale),
    .head_token      (head_token),
    .head_parity     (head_parity),
    .head_word_error (head_word_error),
    .tag_mismatch    (tag_mismatch),
    .check_valid     (check_valid),
    .check_beat      (check_beat),
    .check_shift     (check_shift),
    .check_kill      (check_kill),
    .check_error     (check_error),
    .st_parity       (st_parity),
    .st_sparity      (st_sparity),
    .st_token        (st_token),
    .st_nan          (st_nan),
    .st_scale        (st_scale),
    .st_tag          (st_tag)
  );

  // rescale lanes
  agu_rescale u_rescale (
    .clk          (clk),
    .element_data (element_data),
    .element_nan  (element_nan),
    .shift        (check_shift),
    .kill         (check_kill),
    .result       (rescaled)
  );

  // reorder slots and output register
  agu_reorder #(
    .DEPTH (REORDER_DEPTH)
  ) u_reorder (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .push       (check_valid),
    .push_data  (rescaled),
    .push_error (check_error),
    .push_beat  (check_beat),
    .dr_head    (dr_head),
    .dr_valid   (dr_valid),
    .dr_data    (dr_data),
    .dr_error   (dr_error)
  );

endmodule
