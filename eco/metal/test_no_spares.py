import os
import subprocess
import sys
import tempfile
import unittest

SCRIPT = os.path.join(os.path.dirname(__file__), "no_spares.py")

NETLIST = """module cbe_top (a, y);
  input a;
  output y;
  wire n;
  sg13g2_inv_1 logic_inverter (.A(a), .Y(n));
  sg13g2_inv_1 spare_03_inv_1 (.A(n), .Y(y));
  sg13g2_nand2_1 spare_03_nand2_1 (.A(spare_03_tie_net_0), .B(spare_03_tie_net_0), .Y());
  sg13g2_sdfrbpq_1 spare_03_sdfrbpq_1 (.CLK(spare_03_tie_net_0),
    .D(spare_03_tie_net_0));
  sg13g2_tielo spare_03_tie_0 (.L_LO(spare_03_tie_net_0));
endmodule
"""


def run(text):
    with tempfile.TemporaryDirectory() as folder:
        source = os.path.join(folder, "in.v")
        output = os.path.join(folder, "out.v")
        with open(source, "w") as stream:
            stream.write(text)
        result = subprocess.run([sys.executable, SCRIPT, source, output], capture_output=True, text=True)
        kept = open(output).read() if os.path.exists(output) else None
        return result, kept


class NoSpares(unittest.TestCase):
    def test_idle_spares_left_out_and_used_ones_kept(self):
        result, kept = run(NETLIST)
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertIn("spare_03_inv_1", kept)
        self.assertIn("logic_inverter", kept)
        self.assertNotIn("spare_03_nand2_1", kept)
        self.assertNotIn("spare_03_sdfrbpq_1", kept)
        self.assertIn("3 idle spare cells left out, 1 in use kept", result.stdout)

    def test_netlist_without_idle_spares_fails(self):
        result, kept = run(NETLIST.replace("spare_", "used_"))
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("no idle spare cell", result.stderr)


if __name__ == "__main__":
    unittest.main()
