module nzt_apb_port (
  input  logic        apb_pclk,
  input  logic        rst_apb_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [9:0]  apb_word,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        core_ready,
  output logic        req,
  output logic [3:0]  req_index,
  output logic        req_write,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic        ack_error,
  input  logic [31:0] ack_rdata
);

  localparam logic [23:0] ID_PART = 24'h4E5A54;

  logic        low_page;
  logic [3:0]  index;
  logic        id_hit;
  logic        core_hit;
  logic        access;
  logic        launch;
  logic        finish;
  logic        done;
  logic        error;
  logic [31:0] read_value;
  logic [7:0]  revision;

  // revision byte
  nzt_revision u_revision (
    .revision (revision)
  );

  // address decode
  assign low_page = apb_word[9:4] == '0;
  assign index = apb_word[3:0];
  assign id_hit = low_page && index == 4'd0;

  always_comb begin
    case (index)
      4'd1, 4'd2, 4'd4, 4'd5, 4'd6, 4'd7, 4'd8, 4'd9, 4'd10: core_hit = low_page;
      default: core_hit = 1'b0;
    endcase
  end

  // access control
  // an access is taken up in any of its access cycles, so one that was already under way
  // when the domain left reset is still served
  assign access = rst_apb_n && apb_psel && apb_penable && !apb_pready && !req;
  assign launch = access && core_hit && core_ready && !ack;
  assign finish = rst_apb_n && req && ack;
  assign done = (access && !core_hit) || (access && !core_ready) || finish;
  assign error = (access && !core_hit && !id_hit) || (access && id_hit && apb_pwrite) ||
                 (access && core_hit && !core_ready) || (finish && ack_error);

  always_ff @(posedge apb_pclk) begin
    if (!rst_apb_n) begin
      req <= 1'b0;
      apb_pready <= 1'b0;
    end else begin
      apb_pready <= done;
      if (launch) begin
        req <= 1'b1;
      end else if (finish) begin
        req <= 1'b0;
      end
    end
  end

  // request hold
  always_ff @(posedge apb_pclk) begin
    if (launch) begin
      req_index <= index;
      req_write <= apb_pwrite;
      req_wdata <= apb_pwdata;
    end
  end

  // response
  // read data and error are zero outside the completing cycle
  always_comb begin
    read_value = '0;
    if (access && id_hit && !apb_pwrite) begin
      read_value = {ID_PART, revision};
    end
    if (finish && !req_write && !ack_error) begin
      read_value = ack_rdata;
    end
  end

  always_ff @(posedge apb_pclk) begin
    apb_prdata <= read_value;
    apb_pslverr <= error;
  end

endmodule
