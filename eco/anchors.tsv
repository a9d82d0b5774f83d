# Ports of the page split and the base nets they stand for
clk	input	clock	core_clk	1	0
rst	input	net	core_rst	1	0
release_head	input	net	u_emitter.u_builder.release_head	1	0
bank_data_base	input	net	u_emitter.u_builder.bank_data	120	0
bank_data	output	net	u_emitter.u_builder.bank_data	120	0
read_ptr_q	input	q	u_emitter.u_builder.read_ptr_q	3	0
entry_valid_q	input	q	u_emitter.u_builder.entry_valid_q	3	0
entry_event	input	q	u_emitter.u_builder.g_entry[0].event_q	1	0
entry_event	input	q	u_emitter.u_builder.g_entry[1].event_q	1	1
entry_event	input	q	u_emitter.u_builder.g_entry[2].event_q	1	2
entry_reference	input	q	u_emitter.u_builder.g_entry[0].ref_q	1	0
entry_reference	input	q	u_emitter.u_builder.g_entry[1].ref_q	1	1
entry_reference	input	q	u_emitter.u_builder.g_entry[2].ref_q	1	2
entry_offset	input	q	u_emitter.u_builder.g_entry[0].ref_addr_q	12	0
entry_offset	input	q	u_emitter.u_builder.g_entry[1].ref_addr_q	12	12
entry_offset	input	q	u_emitter.u_builder.g_entry[2].ref_addr_q	12	24
entry_length	input	q	u_emitter.u_builder.g_entry[0].ref_bytes_q	32	0
entry_length	input	q	u_emitter.u_builder.g_entry[1].ref_bytes_q	32	32
entry_length	input	q	u_emitter.u_builder.g_entry[2].ref_bytes_q	32	64
read_ptr_d_base	input	d	u_emitter.u_builder.read_ptr_q	3	0
entry_valid_d_base	input	d	u_emitter.u_builder.entry_valid_q	3	0
read_ptr_d	output	d	u_emitter.u_builder.read_ptr_q	3	0
entry_valid_d	output	d	u_emitter.u_builder.entry_valid_q	3	0
span_valid	input	net	u_emitter.span_valid	1	0
queue_ok_base	input	net	u_emitter.u_aligner.queue_ok	1	0
queue_ok	output	net	u_emitter.u_aligner.queue_ok	1	0
group_reference	input	d	u_emitter.u_aligner.intake_ref_q	1	0
group_offset	input	d	u_emitter.u_aligner.intake_ref_addr_q	12	0
group_length	input	d	u_emitter.u_aligner.intake_ref_bytes_q	32	0
spare_d_base	input	d	u_emitter.desc_spare_q	1	0
spare_d	output	d	u_emitter.desc_spare_q	1	0
