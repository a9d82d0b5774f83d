# Frozen table of the page-boundary revision, written by scripts/eco_frozen.py
# from the ECO stage's report

[frozen]
start = "build/cowes_ser/final/cowes_ser.def"
keep = ["pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
  "u_emitter.u_builder.count_q*$_DFF_P_",
  "u_emitter.u_builder.g_entry*.bytes_bit_q$_DFF_P_",
  "u_emitter.u_builder.g_entry*.cross_q$_DFF_P_",
  "u_emitter.u_builder.g_entry*.end_bytes_q*$_DFF_P_",
  "u_emitter.u_builder.g_entry*.target_q*$_DFF_P_",
  "u_emitter.u_builder.page_carry_q$_DFF_P_",
  "u_emitter.u_builder.page_ones_q*$_DFF_P_",
  "u_emitter.u_builder.page_q*$_DFF_P_",
  "u_emitter.u_builder.split_q$_DFFE_PP_",
  "u_emitter.u_builder.target_q*$_DFF_P_",
  "_101832_",
  "_112658_",
  "_112660_",
  "_112662_",
  "_112664_",
  "_112666_",
  "_112668_",
  "_112670_",
  "_112672_",
  "_112674_",
  "_112676_",
  "_112678_",
  "_112680_",
  "_112682_",
  "_112684_",
  "_112686_",
  "_112688_",
  "_112690_",
  "_112692_",
  "_112695_",
  "_112696_",
  "_112697_",
  "_112698_",
  "_112700_",
  "_112702_",
  "_112704_",
  "_112706_",
  "_112708_",
  "_112710_",
  "_112712_",
  "_112714_",
  "_112716_",
  "_112718_",
  "_112720_",
  "_112722_",
  "_112724_",
  "_112726_",
  "_112728_",
  "_112730_",
  "_112732_",
  "_112734_",
  "_112736_",
  "_112738_",
  "_112740_",
  "_112742_",
  "_112744_",
  "_112746_",
  "_112748_",
  "_112750_",
  "_112752_",
  "_112754_",
  "_112756_",
  "_112758_",
  "_112760_",
  "_112762_",
  "_112764_",
  "_112766_",
  "_112768_",
  "_112770_",
  "_112772_",
  "_112774_",
  "_112776_",
  "_112778_",
  "_112780_",
  "_112782_",
  "_112784_",
  "_112786_",
  "_112788_",
  "_112790_",
  "_112792_",
  "_112794_",
  "_112796_",
  "_112798_",
  "_112800_",
  "_112802_",
  "_112804_",
  "_112806_",
  "_112808_",
  "_112810_",
  "_112812_",
  "_112814_",
  "_112816_",
  "_112818_",
  "_112820_",
  "_112822_",
  "_112824_",
  "_112826_",
  "_112828_",
  "_112830_",
  "_112832_",
  "_112834_",
  "_112836_",
  "_112838_",
  "_112840_",
  "_112842_",
  "_112844_",
  "_112846_",
  "_112848_",
  "_112850_",
  "_112852_",
  "_112854_",
  "_112856_",
  "_112858_",
  "_112860_",
  "_112862_",
  "_112864_",
  "_112866_",
  "_112868_",
  "_112870_",
  "_112872_",
  "_112874_",
  "_112876_",
  "_112878_",
  "_112880_",
  "_112882_",
  "_112884_",
  "_112886_",
  "_112888_",
  "_112890_",
  "_112982_",
  "_112983_",
  "_112984_",
  "_112985_",
  "_112986_",
  "_112987_",
  "_112988_",
  "_112989_",
  "_112990_",
  "_112991_",
  "_112992_",
  "_112993_",
  "_112994_",
  "_140549_",
  "_140550_",
  "_140551_",
  "_140552_",
  "_140553_",
  "_143010_",
  "_151639_",
  "_151640_",
  "_151641_",
  "_152523_",
  "_152525_",
  "load_slew18601",
  "rebuffer14038",
  "rebuffer14729",
  "rebuffer16716",
  "rebuffer16843",
  "rebuffer16865",
  "rebuffer19887",
  "rebuffer19888",
  "rebuffer19966",
  "rebuffer20295",
  "rebuffer20465",
  "rebuffer20467",
  "rebuffer20468",
  "rebuffer20469",
  "rebuffer20470",
  "rebuffer20471",
  "rebuffer20472",
  "rebuffer20473",
  "rebuffer20474",
  "rebuffer20477",
  "rebuffer20545",
  "rebuffer20546",
  "rebuffer20547",
  "rebuffer20548",
  "rebuffer23083",
  "rebuffer23123",
  "rebuffer23206",
  "rebuffer23207",
  "rebuffer23208",
  "rebuffer7481",
  "rebuffer7482",
  "rebuffer7484",
  "rebuffer7485",
  "rebuffer7893",
  "rebuffer7897",
  "rebuffer8875",
  "rebuffer8876",
  "rebuffer8878",
  "rebuffer8879",
  "rebuffer8881",
  "rebuffer9931",
  "remap23657",
  "remap24067"
]
reason = "macro placement, pins, outline and the clock tree are frozen; the new flops join existing clock leaves, and the cells listed by name are base gates that the changed logic no longer uses and the stage removed"
