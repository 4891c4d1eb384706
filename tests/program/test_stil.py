"""STIL library self-test"""

import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import stil  # noqa: E402


def small_document():
    doc = stil.Document("self-test")
    for name in ("clk", "se", "si[0]", "si[1]"):
        doc.signal(name, "In")
    for name in ("so[0]", "so[1]"):
        doc.signal(name, "Out")
    doc.group("si", ["si[0]", "si[1]"])
    doc.group("so", ["so[0]", "so[1]"])
    doc.chain("c0", 3, "si[0]", "so[0]")
    doc.chain("c1", 2, "si[1]", "so[1]")
    inputs = {"01": [(0.0, "D/U")]}
    doc.table("slow", 40.0, {"clk": {"0": [(0.0, "D")], "P": [(0.0, "D"), (20.0, "U")]},
                             "se": inputs, "si": inputs, "so": {"LHX": [(10.0, "L/H/X")]}})
    doc.table("fast", 10.0, {"clk": {"0": [(0.0, "D")], "P": [(0.0, "D"), (5.0, "U")]},
                             "se": inputs, "si": inputs, "so": {"LHX": [(4.0, "L/H/X")]}})
    load = doc.procedure("load")
    load.W("slow")
    load.V({"se": "1", "clk": "0"})
    load.shift().V({"si": "##", "so": "##", "clk": "P"})
    pattern = doc.pattern("p")
    pattern.W("fast")
    pattern.C({"clk": "0", "se": "0", "si": "00", "so": "XX"})
    pattern.comment("two fast cycles")
    pattern.loop(2).V({"clk": "P"})
    pattern.call("load", {"si[0]": "110", "so[0]": "LHL", "si[1]": "01", "so[1]": "HH"})
    pattern.V({"se": "0"})
    return doc


class StilTest(unittest.TestCase):

    def test_round_trip(self):
        doc = small_document()
        text = doc.text()
        self.assertEqual(stil.parse(text).text(), text)

    def test_cycles(self):
        found = [(cycle.table, dict(cycle.values)) for cycle in stil.cycles(stil.parse(small_document().text()))]
        self.assertEqual(len(found), 7)
        self.assertEqual([table for table, _ in found], ["fast", "fast", "slow", "slow", "slow", "slow", "fast"])

        # Pad the shorter chain's load before its data and its unload after it
        self.assertEqual([values["si[1]"] for _, values in found[3:6]], ["0", "0", "1"])
        self.assertEqual([values["so[1]"] for _, values in found[3:6]], ["H", "H", "X"])
        self.assertEqual([values["so[0]"] for _, values in found[3:6]], ["L", "H", "L"])

        # Keep the procedure's table only inside the call
        self.assertEqual(found[6][0], "fast")

    def test_events(self):
        events = list(stil.events(stil.parse(small_document().text())))
        clock = [(time, event) for time, _, _, signal, event in events if signal == "clk"]
        self.assertEqual(clock[:4], [(0.0, "D"), (5.0, "U"), (10.0, "D"), (15.0, "U")])
        strobes = [(time, signal, event) for time, _, _, signal, event in events if event in "LH"]
        self.assertEqual(strobes[0], (2 * 10.0 + 40.0 + 10.0, "so[0]", "L"))
        self.assertEqual(events[-1][0], 2 * 10.0 + 4 * 40.0 + 10.0)

    def test_wrong_length_refused(self):
        doc = small_document()
        doc.patterns["p"].call("load", {"si[0]": "11", "so[0]": "LH", "si[1]": "01", "so[1]": "HH"})
        with self.assertRaises(stil.StilError):
            list(stil.cycles(doc))

    def test_unknown_waveform_refused(self):
        doc = small_document()
        doc.patterns["p"].V({"se": "N"})
        with self.assertRaises(stil.StilError):
            list(stil.events(doc))


if __name__ == "__main__":
    unittest.main()
