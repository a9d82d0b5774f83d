# Frozen table of the page-boundary revision, written by scripts/eco_frozen.py
# from the ECO stage's report

[frozen]
start = "build/cowes_ser/final/cowes_ser.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
  "u_emitter.u_builder.splits_owed_q*$_DFF_P_",
  "u_emitter.u_builder.u_page_split.count_q*$_DFF_P_",
  "u_emitter.u_builder.u_page_split.page_carry_q$_DFF_P_",
  "u_emitter.u_builder.u_page_split.page_ones_q*$_DFF_P_",
  "u_emitter.u_builder.u_page_split.page_q*$_DFF_P_",
  "u_emitter.u_builder.u_page_split.split_q$_DFFE_PP_"
]
reason = "macro placement, ports, pins, outline and the clock tree are frozen; the new flops join existing clock leaves"
