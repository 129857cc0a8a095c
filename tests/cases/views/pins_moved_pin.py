# ----------------------------------------------------------------------------
# pins_moved_pin.py  Pin file with one castout-in bit a track off
# ----------------------------------------------------------------------------
# The revision's pin file is the one in the folder (pins_reva.tcl or
# pins_revb.tcl); the bit stands at another place in each revision, so the
# expected line is written once the damage has read the pin's place.

import re

from views_check import own

CHECKS = ["pins"]
EXPECT = []

PIN = "south_lco_rx_data[5]"
TRACK = 0.064


def number(value):
    return re.escape(repr(round(value, 3)))


def damage(folder):
    names = sorted(path.name for path in folder.glob("pins_rev*.tcl"))
    assert len(names) == 1, f"one pin file expected, found {names}"
    path = own(folder, names[0])
    pattern = r'(place_pin -pin_name \{' + re.escape(PIN) + r'\} -layer M7 -location ")([\d.]+)'
    places = [float(match.group(2)) for match in re.finditer(pattern, path.read_text())]
    assert len(places) == 1, f"{PIN} on M7 found {len(places)} times"
    text = re.sub(pattern, lambda match: f'{match.group(1)}{places[0] + TRACK:.3f}', path.read_text())
    path.write_text(text)
    # The pin is 0.032 um wide, its place is its centre, and it is 0.25 um deep.
    left = places[0] - 0.016
    EXPECT[:] = [rf"^FAIL pins: 1 problem in {re.escape(names[0])}: {re.escape(PIN)} at "
                 rf"\('M7', {number(left + TRACK)}, 0\.0, {number(left + TRACK + 0.032)}, 0\.25\) "
                 rf"but \[\('M7', {number(left)}, 0\.0, {number(left + 0.032)}, 0\.25\)\] in the LEF$"]
