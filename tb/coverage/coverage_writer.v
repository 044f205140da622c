// =============================================================================
// coverage_writer.v : coverage file writer for Verilator builds
// =============================================================================

// The harness calls final() but never writes the coverage counters, so this
// module is bound into the top level and writes them from its final block.
// The file name comes from +verilator+coverage+file+<path>.
module coverage_writer;

    final
        $c("Verilated::threadContextp()->coveragep()->write();");

endmodule

bind parmacety_top coverage_writer u_coverage_writer ();
