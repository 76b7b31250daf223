// ============================================================================
// tb_reset_tree.sv : release checker for the reset tree branches
// ============================================================================

`timescale 1ps / 1ps

package tb_reset_tree_pkg;

  // Edges of its own clock from the release of a branch's source to the
  // release of the branch, the depth of every branch in the reset plan
  localparam int RELEASE_EDGES = 2;

  int     branches = 0;
  int     releases = 0;
  int     compared = 0;
  bit     failed = 1'b0;
  string  branch_name [$];
  string  branch_source [$];              // source history, one per branch
  string  release_source [$];             // first release of each source history
  longint release_ps [$];
  string  release_name [$];

  function automatic void fail(string message);
    if (failed) return;
    failed = 1'b1;
    $display("TB FAIL reset tree: %s (t=%0.3f us)", message, $realtime / 1.0e6);
    $finish;
  endfunction

  function automatic int register(string name);
    branch_name.push_back(name);
    branch_source.push_back("");
    branches++;
    return branches - 1;
  endfunction

  function automatic void source_moved(int index, string history);
    branch_source[index] = history;
  endfunction

  // Every branch whose source has the same history must release at the
  // same edge as the first one that did.
  function automatic void released(int index, string history, longint at_ps);
    releases++;
    foreach (release_source[i])
      if (release_source[i] == history) begin
        compared++;
        if (release_ps[i] != at_ps)
          fail($sformatf("%s released at %0.3f ns, %s of the same source at %0.3f ns", branch_name[index],
                         real'(at_ps) / 1.0e3, release_name[i], real'(release_ps[i]) / 1.0e3));
        return;
      end
    release_source.push_back(history);
    release_ps.push_back(at_ps);
    release_name.push_back(branch_name[index]);
  endfunction

  function automatic int sources();
    int count;
    count = 0;
    foreach (branch_source[i]) begin
      count++;
      for (int j = 0; j < i; j++)
        if (branch_source[j] == branch_source[i]) begin
          count--;
          break;
        end
    end
    return count;
  endfunction

  function automatic string summary();
    return $sformatf("%0d branches on %0d sources, %0d releases, %0d compared with an earlier branch",
                     branches, sources(), releases, compared);
  endfunction

endpackage

// One per reset_branch, bound into it (Verilator) or placed in the wrapper
// of tb/reset_tree_icarus.sv (Icarus). A branch's domain is its source:
// branches whose arst_n has changed at exactly the same instants since time
// zero share one, whatever their names. The release is dated to the edge
// before the one that first samples rst_n high, so a release that the source
// cuts within a cycle is never compared.
module tb_reset_branch_check #(
  parameter int STAGES = 2
) (
  input logic clk,
  input logic arst_n,
  input logic rst_n
);

  import tb_reset_tree_pkg::*;

  string  name;
  int     index;
  string  history = "";
  longint edge_ps = -1;
  longint previous_ps = -1;
  int     edges = 0;
  logic   counting = 1'b0;
  logic   done = 1'b0;
  logic   seen_low = 1'b0;

  initial begin
    name = $sformatf("%m");
    for (int i = name.len() - 1; i > 0; i--)
      if (name[i] == ".") begin
        name = name.substr(0, i - 1);
        break;
      end
    index = register(name);
  end

  // The source must be asserted from power-up, and release on an edge of
  // this branch's clock, or its stages act as a synchronizer and the
  // branches of a domain can resolve in different cycles.
  always @(arst_n) begin
    history = $sformatf("%s %0d:%b", history, $time, arst_n);
    source_moved(index, history);
    counting = 1'b0;
    done = 1'b0;
    if (arst_n === 1'b0) seen_low = 1'b1;
    if (arst_n === 1'b1) begin
      if (!seen_low) fail($sformatf("%s: source released without having been asserted since power-up", name));
      if (edge_ps != $time)
        fail($sformatf("%s: source released %0.3f ns after an edge of the branch's clock, not on one", name,
                       real'($time - edge_ps) / 1.0e3));
      edges = 0;
      counting = 1'b1;
    end
  end

  // Values are sampled before the edge, as the stages see them.
  always @(posedge clk) begin
    previous_ps = edge_ps;
    edge_ps = $time;
    if (arst_n === 1'b0) seen_low = 1'b1;
    if (!seen_low && arst_n === 1'b1) fail($sformatf("%s: source high from power-up", name));
    if (arst_n === 1'b0 && rst_n !== 1'b0) fail($sformatf("%s: rst_n %b while its source is asserted", name, rst_n));

    if (counting && !done) begin
      if (rst_n === 1'b1) begin
        done = 1'b1;
        released(index, history, previous_ps);
        if (edges != RELEASE_EDGES)
          fail($sformatf("%s (STAGES %0d) released %0d edges after its source, %0d is the reset plan's depth", name,
                         STAGES, edges, RELEASE_EDGES));
      end else begin
        edges++;
        if (edges > RELEASE_EDGES + 1)
          fail($sformatf("%s (STAGES %0d) still in reset %0d edges after its source released", name, STAGES, edges));
      end
    end
  end

endmodule
