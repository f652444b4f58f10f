import os
import subprocess
import sys
import tempfile
import unittest

HERE = os.path.dirname(os.path.abspath(__file__))

LEF = """VERSION 5.8 ;
Via  Via1_XY DEFAULT
  LAYER Metal1 ;
    RECT -0.1 -0.1 0.1 0.1 ;
  LAYER Via1 ;
    RECT -0.05 -0.05 0.05 0.05 ;
  LAYER Metal2 ;
    RECT -0.1 -0.1 0.1 0.1 ;
END Via1_XY
END LIBRARY
"""

DEF = """VERSION 5.8 ;
DESIGN toy ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 2 ;
    - a sg13g2_inv_1 + PLACED ( 0 0 ) N ;
    - b sg13g2_inv_1 + PLACED ( {b_x} 0 ) N ;
END COMPONENTS
SPECIALNETS 1 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 0 ) ( 9000 0 ) ;
END SPECIALNETS
NETS 2 ;
    - n1 ( a Y ) ( b A )
      + ROUTED Metal2 ( 1000 2000 ) ( {n1_x} * )
      NEW Metal1 ( 1000 2000 ) Via1_XY ;
    - n2 ( b Y )
      + ROUTED Metal3 ( 0 5000 ) ( 4000 * ) ;
END NETS
END DESIGN
"""


class MasksTest(unittest.TestCase):
    def run_masks(self, before, after, *options):
        with tempfile.TemporaryDirectory() as folder:
            paths = []
            for name, text in (("before.def", before), ("after.def", after), ("tech.lef", LEF)):
                paths.append(os.path.join(folder, name))
                with open(paths[-1], "w") as file:
                    file.write(text)
            nets = os.path.join(folder, "nets.txt")
            with open(nets, "w") as file:
                file.write("n1\n")
            command = [sys.executable, os.path.join(HERE, "masks.py"), paths[0], paths[1], "--lef", paths[2]]
            command += [nets if option == "NETS" else option for option in options]
            return subprocess.run(command, capture_output=True, text=True)

    def test_same(self):
        result = self.run_masks(DEF.format(b_x=3000, n1_x=3000), DEF.format(b_x=3000, n1_x=3000), "--cells-fixed")
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertIn("changed masks: none", result.stdout)

    def test_listed_net_changes(self):
        result = self.run_masks(DEF.format(b_x=3000, n1_x=3000), DEF.format(b_x=3000, n1_x=3500), "--nets", "NETS")
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertIn("changed masks: Metal2", result.stdout)

    def test_unlisted_change_fails(self):
        after = DEF.format(b_x=3000, n1_x=3000).replace("( 4000 * )", "( 4500 * )")
        result = self.run_masks(DEF.format(b_x=3000, n1_x=3000), after, "--nets", "NETS")
        self.assertEqual(result.returncode, 1)
        self.assertIn("MASKS FAIL", result.stdout)

    def test_moved_cell_fails(self):
        result = self.run_masks(DEF.format(b_x=3000, n1_x=3000), DEF.format(b_x=3480, n1_x=3000), "--cells-fixed")
        self.assertEqual(result.returncode, 1)
        self.assertIn("1 moved or changed", result.stdout)

    def test_unknown_via_fails(self):
        after = DEF.format(b_x=3000, n1_x=3000).replace("Via1_XY ;", "Via9_ZZ ;")
        result = self.run_masks(DEF.format(b_x=3000, n1_x=3000), after)
        self.assertEqual(result.returncode, 1)
        self.assertIn("Via9_ZZ", result.stdout)


if __name__ == "__main__":
    unittest.main()
