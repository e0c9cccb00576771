"""Writes a Liberty view with only the pins of a module, from the port list of gatesyn ports, for a block whose own
views are not built yet. Synthesis then writes the block as a plain cell, without parameters."""

import json
import sys

ports_file, top = sys.argv[1:]
ports = json.load(open(ports_file))["modules"][top]["ports"]
widths = sorted({len(port["bits"]) for port in ports.values() if len(port["bits"]) > 1})

lines = [f"library ({top}_pins) {{", "  delay_model : table_lookup;", '  time_unit : "1ps";', '  voltage_unit : "1V";',
         '  current_unit : "1mA";', '  pulling_resistance_unit : "1kohm";', '  leakage_power_unit : "1nW";',
         "  capacitive_load_unit (1, ff);", "  nom_voltage : 0.63;", "  nom_temperature : 100;", "  nom_process : 1;"]
for width in widths:
    lines += [f"  type (bus{width}) {{", "    base_type : array;", "    data_type : bit;", f"    bit_width : {width};",
              f"    bit_from : {width - 1};", "    bit_to : 0;", "    downto : true;", "  }"]
lines += [f"  cell ({top}) {{", "    area : 0;", "    dont_touch : true;", "    dont_use : true;"]
for name, port in ports.items():
    width = len(port["bits"])
    kind = f"bus ({name})" if width > 1 else f"pin ({name})"
    lines += [f"    {kind} {{"] + ([f"      bus_type : bus{width};"] if width > 1 else [])
    lines += [f"      direction : {port['direction']};"] + (["      capacitance : 1;"] if port["direction"] == "input" else [])
    lines += ["    }"]
lines += ["  }", "}"]
print("\n".join(lines))
