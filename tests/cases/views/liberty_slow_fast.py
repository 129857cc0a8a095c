# ----------------------------------------------------------------------------
# liberty_slow_fast.py  FF model written with the slow corner's timing
# ----------------------------------------------------------------------------

from views_check import own

CHECKS = ["liberty"]
EXPECT = [r"^FAIL liberty: \d+ problems? in l3_lco_func_FF\.lib: nom_voltage 0\.63, the corner's cells say 0\.77",
          r"^FAIL liberty: \d+ ports? whose delay does not fall from SS to TT to FF: "]


def damage(folder):
    slow = (folder / "l3_lco_func_SS.lib").read_text()
    path = own(folder, "l3_lco_func_FF.lib")
    path.write_text(slow.replace("library (l3_lco_func_SS)", "library (l3_lco_func_FF)", 1))
