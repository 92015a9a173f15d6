# crestview-SBR: split-bearer router

The split-bearer router of a 5G central-unit offload chip. It takes the
packets of 512 split bearers from the SDAP/QoS neighbor, assigns each a PDCP
COUNT and an NR-U sequence number on the master or secondary leg, builds the
PDCP, NR RAN container and GTP-U/UDP/IPv4 headers, and sends it on the MN or
SN egress stream. Delivery-status reports from the transport neighbor steer
the leg choice. It is built in ASAP7 at 1.0 GHz as three hardened levels:
the top `sbr_router`, four bank partitions `sbr_bank` and one header
partition `sbr_header`, with 27 SRAM macros.

The layout picture and the results table below are filled in as levels are
placed; see "State" for what has landed.

## State

Not signed off. This is the trial-netlist stage: specification, reference
model, Murphi models, RTL, testbench, constraints and the flow up to
placement.

| item | state |
| --- | --- |
| specification (doc/) | written |
| reference model and cases | written |
| Murphi models | pass |
| RTL, all levels | written |
| testbench | see results |
| constraints and flow to placement | in progress |
| scan stitching, clock trees, routing, GDS, sign-off | open |

## Targets and results

| target | limit | measured | run |
| --- | --- | --- | --- |
| latency, first ingress to first egress beat | 21 cycles | | |
| 64-byte packets, cycles per packet | 4.0 | | |
| 1,500-byte packets, cycles per packet | 49.0 | | |
| march over 27 instances | 20,000 cycles | | |

## Use

| command | what it does |
| --- | --- |
| `make test` | the checks that CI runs |
| `make bench` | the testbench runs in Verilator |
| `make model` | the Murphi models (outside CI) |
| `make cases` | regenerate tests/cases from the reference model |

## Tools

The project needs the machine's `signoff` command (the sign-off), Yosys with
read_slang, OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7
platform, Verilator, Icarus Verilog, Python 3.11, and rumur (Murphi) for
`make model`.
