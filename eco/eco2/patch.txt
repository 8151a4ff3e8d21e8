# ECO 2 gate-level patch on the routed netlist of release 2.0
# Written from the comparison of that netlist with the synthesis of the patched RTL (derive.py
# lists the endpoints that differ and checks that this patch makes every one of them equal).
# A reference is INSTANCE/PIN (the net on that pin), net:NAME, or @GATE (the output of a gate
# of this patch). Net names are those of the release 2.0 database.

# Deadline compare and late flag, beside the checker's error flags
cluster checker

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

# A malformed tile (error bit 0 or 1) is never marked late. net:_026601_ is low for a detection
# beat handled while storing.
cluster malformed

gate late_malformed NAND2 A=u_stream.u_control.tile_short$_DFFE_PP_/QN B=u_stream.u_control.tile_long$_DFFE_PP_/QN
gate late_store NOR2 A=net:_026601_ B=@late_malformed

# Header bit 37 of the results stream: error bit 5 in a header beat
cluster results

# net:_017696_ is push_data[37] of release 2.0 (zero for a header), and net:_017631_ is low for a
# header beat
gate results_37_n INV A=net:_017696_
gate results_37 OAI21 A1=net:_017631_ A2=@late_flag B=@results_37_n
move u_stream.u_results.u_buffer.storage[0][37]$_DFFE_PP_/D @results_37
move u_stream.u_results.u_buffer.storage[1][37]$_DFFE_PP_/D @results_37
move u_stream.u_results.u_buffer.storage[2][37]$_DFFE_PP_/D @results_37
move u_stream.u_results.u_buffer.storage[3][37]$_DFFE_PP_/D @results_37

# ID bit 0 of the ring node, at the frame register's input
cluster ring

# net:_014842_ is the register's next value in release 2.0, net:net165467 is low for a read of
# this node and net:_014844_ is high unless the address is 0x00. Nets on V4 and above are left
# alone, so the taps are copies wired on M1 to M4 only.
gate ring_data_0_n INV A=net:_014842_
gate ring_data_0 OAI21 A1=net:net165467 A2=net:_014844_ B=@ring_data_0_n
move u_ring.ring_out_data[0]$_DFF_P_/D @ring_data_0
