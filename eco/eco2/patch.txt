# ECO 2 gate-level patch on the routed netlist of release 2.0
# Written from the comparison of that netlist with the synthesis of the patched RTL (derive.py
# lists the endpoints that differ and checks that this patch makes every one of them equal).
# A reference is INSTANCE/PIN (the net on that pin), net:NAME, or @GATE (the output of a gate
# of this patch). Net names are those of the release 2.0 database.
#
# Each cluster names its spare group. An x1 gate or a flop's QN that takes a new load is given at
# most about 12 um of new wire, and every longer run is driven by a group's BUFx2, because the
# first patch, which took the nearest group with every kind, put 20 to 48 um on such drivers and
# broke the 75 ps slew limit at SS on 28 pins.

# Deadline compare and late flag, beside the checker's error flags
cluster checker group=77

# The compare's AND4 takes ~count[8] from the flop's QN. An inverter of that QN turns
# count == 1024 into count == 1280.
gate deadline_bit8 INV A=u_stream.u_checker.deadline_count[8]$_DFFE_PP_/QN
move _060482_/A @deadline_bit8

# armed and count[10]: the deadline runs with the count at 1,024 or more
gate late_armed NOR2 A=u_stream.u_checker.armed$_DFFE_PP_/QN B=u_stream.u_checker.deadline_count[10]$_DFFE_PP_/QN

# a detection beat handled while storing, in a tile that is not malformed (below)
gate late_store_n NAND2 A=@late_armed B=@late_store

# the flag, or a tlast handled late
gate late_hold OAI21 A1=@late_store_n A2=u_stream.u_checker.beat_last$_DFFE_PP_/QN B=@late_flag
gate late_hold_n INV A=@late_hold

# cleared at reset and tile begin (net:_026967_), with the other error flags
gate late_next AOI21 A1=@late_hold_n A2=net:_026968_ B=net:_026967_

# The flop takes the clock leaf of the error flags and goes into their chain link
flop late_flag register=u_stream.u_checker.error_late$_DFFE_PP_ D=@late_next chain=u_stream.u_checker.error_header$_DFFE_PP_,u_stream.u_checker.settled$_DFFE_PP_

# The flag's run to the results buffer
gate late_flag_buffer BUF A=@late_flag

# net:_026601_ is low for a detection beat handled while storing. Its OR5x1 is 9 um away.
cluster store group=76
gate late_store NOR2 A=net:_026601_ B=@malformed_repeat

# A malformed tile (error bit 0 or 1) is never marked late. The gate stands beside the two error
# flops, and two buffers carry it 60 um to the checker.
cluster malformed group=85
gate late_malformed NAND2 A=u_stream.u_control.tile_short$_DFFE_PP_/QN B=u_stream.u_control.tile_long$_DFFE_PP_/QN
gate malformed_buffer BUF A=@late_malformed

cluster malformed_repeater group=84
gate malformed_repeat BUF A=@malformed_buffer

# Header bit 37 of the results stream: error bit 5 in a header beat
cluster results group=75

# net:_017696_ is push_data[37] of release 2.0 (zero for a header), and net:_017632_ is high for a
# header beat (driven by an INVx2, where its inverse has only a NAND2x1)
gate results_37_n INV A=net:_017696_
gate header_n INV A=net:_017632_
gate results_37 OAI21 A1=@header_n A2=@late_flag_buffer B=@results_37_n
move u_stream.u_results.u_buffer.storage[0][37]$_DFFE_PP_/D @results_37
move u_stream.u_results.u_buffer.storage[1][37]$_DFFE_PP_/D @results_37
move u_stream.u_results.u_buffer.storage[2][37]$_DFFE_PP_/D @results_37
move u_stream.u_results.u_buffer.storage[3][37]$_DFFE_PP_/D @results_37

# ID bit 0 of the ring node, in the read multiplexer
# The frame register's own input and the read value's buffered net are wired on M5, which the ECO
# keeps, and no spare group lies within 40 um of the register. The change is made 65 um south,
# where the read value of bit 0 is the inverse of an AND4: its input C (net:_014839_) is taken low
# when net:_014844_ is low, which it is only for address 0x00, so bit 0 reads 1 there.
cluster ring group=92
gate ring_read_0_n NAND2 A=net:_014839_ B=net:_014844_
gate ring_read_0 INV A=@ring_read_0_n
move _060503_/C @ring_read_0
