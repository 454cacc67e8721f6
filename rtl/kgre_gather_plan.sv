// Gather plan of one group

module kgre_gather_plan (
  input  logic [7:0][5:0]  users,
  output logic [27:0][7:0] pair_address,
  output logic [27:0][1:0] pair_bank,
  output logic [27:0]      pair_conjugate,
  output logic             repeated
);

  logic [27:0] pair_equal;

  // Walk the lower triangle column by column, in the entry order of the bus
  for (genvar b = 0; b < 7; b++) begin : g_column
    for (genvar a = b + 1; a < 8; a++) begin : g_row
      localparam int P = b * (15 - b) / 2 + (a - b - 1);

      logic [3:0] class_a;
      logic [3:0] class_b;
      logic       odd_distance;
      logic       row_is_a;
      logic [5:0] row_user;
      logic [3:0] column_class;

      assign class_a = users[a][3:0];
      assign class_b = users[b][3:0];
      assign odd_distance = class_a[0] ^ class_b[0];

      // Pick the row by the class rule
      always_comb begin
        if (odd_distance) begin
          row_is_a = class_a < class_b;
        end else if (class_a != class_b) begin
          row_is_a = class_a > class_b;
        end else begin
          row_is_a = users[a][5:4] > users[b][5:4];
        end
      end

      assign row_user = row_is_a ? users[a] : users[b];
      assign column_class = row_is_a ? class_b : class_a;

      // Locate word (row, column class)
      assign pair_address[P] = {row_user, column_class[1:0]};
      assign pair_bank[P] = row_user[1:0] + column_class[3:2];
      assign pair_conjugate[P] = ~row_is_a;
      assign pair_equal[P] = users[a] == users[b];
    end
  end

  assign repeated = |pair_equal;

endmodule
