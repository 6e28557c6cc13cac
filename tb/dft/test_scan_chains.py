#!/usr/bin/env python3
"""Tests of the chain tracer of scripts/scan_chains.py on small netlists."""

import os
import sys
import unittest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import scan_chains as sc  # noqa: E402

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
KIT = sc.read_kit_models(sc.kit_files(FLOW_HOME))
LIBRARY = dict(KIT)
LIBRARY.update(sc.read_sv_models([os.path.join(ROOT, "tb/models/ICGx1_ASAP7_75t_L.sv")]))

HEAD = """module t (clk, reg_clk, scan_en, test_mode, scan_in, scan_out);
 input clk; input reg_clk; input scan_en; input test_mode;
 input [1:0] scan_in; output [1:0] scan_out;
 wire a; wire b; wire c; wire g; wire n;
"""


def flop(name, si, qn, clock="clk", cell="SDFHx1_ASAP7_75t_R"):
    return f" {cell} {name} (.CLK({clock}), .QN({qn}), .D(1'b0), .SE(scan_en), .SI({si}));\n"


def trace(body, max_flops=2500):
    modules = sc.Parser(sc.tokens(HEAD + body + "endmodule\n")).modules()
    return sc.LevelTrace(modules["t"], LIBRARY, KIT, {}, max_flops, sc.FIRST_STAGE)


GOOD_1 = flop("f0", "scan_in[1]", "c") + flop("f1", "c", "scan_out[1]")


class TraceTest(unittest.TestCase):
    def test_good_chains(self):
        level = trace(flop("f0", "scan_in[0]", "a")
                      + " INVx1_ASAP7_75t_L i0 (.A(a), .Y(b));\n"
                      + " HB1xp67_ASAP7_75t_SL b0 (.A(b), .Y(n));\n"
                      + flop("f1", "n", "scan_out[0]", cell="SDFHx2_ASAP7_75t_SL") + GOOD_1)
        self.assertEqual(level.errors, [])
        self.assertEqual(level.chains[0]["length"], 2)
        self.assertTrue(level.chains[0]["inverted"])        # two QN and an inverter
        self.assertEqual(level.chains[0]["flops"], ["f0", "f1"])
        self.assertFalse(level.chains[1]["inverted"])       # two QN

    def test_gated_clock_is_its_root(self):
        level = trace(" ICGx1_ASAP7_75t_L cg (.CLK(clk), .ENA(1'b0), .SE(test_mode), .GCLK(g));\n"
                      + flop("f0", "scan_in[0]", "a", clock="g") + flop("f1", "a", "scan_out[0]") + GOOD_1)
        self.assertEqual(level.errors, [])
        self.assertEqual(level.chains[0]["clock"], "clk")

    def test_broken_by_logic(self):
        level = trace(" NAND2xp33_ASAP7_75t_R g0 (.A(a), .B(scan_in[0]), .Y(b));\n"
                      + flop("f0", "scan_in[0]", "a") + flop("f1", "b", "scan_out[0]") + GOOD_1)
        self.assertTrue(any("chain 0: broken" in e and "NAND2" in e for e in level.errors), level.errors)

    def test_broken_undriven(self):
        level = trace(flop("f1", "b", "scan_out[0]") + GOOD_1)
        self.assertTrue(any("has no driver" in e for e in level.errors), level.errors)

    def test_swapped_si_leaves_a_loop(self):
        # f1 and f2 take each other's SI: f1 and f2 close into a loop
        level = trace(flop("f0", "scan_in[0]", "a") + flop("f1", "b", "b2") + flop("f2", "a", "c")
                      + " BUFx2_ASAP7_75t_R w (.A(b2), .Y(b));\n"
                      + flop("f3", "c", "scan_out[0]") + GOOD_1)
        self.assertTrue(any("scan flops on no chain" in e for e in level.errors), level.errors)

    def test_other_scan_in(self):
        level = trace(flop("f0", "scan_in[1]", "scan_out[0]") + GOOD_1)
        self.assertTrue(any("reaches input scan_in[1]" in e for e in level.errors), level.errors)

    def test_mixed_clocks(self):
        level = trace(flop("f0", "scan_in[0]", "a") + flop("f1", "a", "scan_out[0]", clock="reg_clk") + GOOD_1)
        self.assertTrue(any("mixes clocks" in e for e in level.errors), level.errors)

    def test_falling_edge_is_another_clock(self):
        level = trace(" INVx1_ASAP7_75t_R ci (.A(clk), .Y(n));\n"
                      + flop("f0", "scan_in[0]", "a") + flop("f1", "a", "scan_out[0]", clock="n") + GOOD_1)
        self.assertTrue(any("mixes clocks" in e and "~clk" in e for e in level.errors), level.errors)

    def test_first_stage_at_the_end(self):
        level = trace(flop("f0", "scan_in[0]", "a") + flop("\\u_sync.stage1 ", "a", "scan_out[0]") + GOOD_1)
        self.assertTrue(any("first stage" in e for e in level.errors), level.errors)
        level = trace(flop("\\u_sync.stage1 ", "scan_in[0]", "a") + flop("f1", "a", "scan_out[0]") + GOOD_1)
        self.assertEqual(level.errors, [])

    def test_too_long(self):
        level = trace(flop("f0", "scan_in[0]", "a") + flop("f1", "a", "scan_out[0]") + GOOD_1, max_flops=1)
        self.assertTrue(any("more than 1" in e for e in level.errors), level.errors)

    def test_vt_wrappers(self):
        text, made = sc.vt_wrappers(KIT, set(LIBRARY), {"SDFHx1_ASAP7_75t_SL", "ICGx1_ASAP7_75t_L",
                                                        "INVx1_ASAP7_75t_R"})
        self.assertEqual(made, ["SDFHx1_ASAP7_75t_SL"])      # the others have models
        self.assertIn("SDFHx1_ASAP7_75t_R u_twin", text)


if __name__ == "__main__":
    unittest.main(verbosity=1)
