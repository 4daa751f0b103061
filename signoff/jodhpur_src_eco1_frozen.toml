# Written by flow/jodhpur_src/eco1/frozen_table.py from the ECO stage's
# reports/removed_cells.txt. Run make eco1-frozen to renew it.
[frozen]
start = "build/flow/jodhpur_src/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_config_registers/parity_errors[*]$_DFF_PN0_",        # register 0x06, new clock sinks
  "u_event_merger/header_parity_blocks[*]$_DFF_PN0_",     # flagged blocks of a frame, new clock sinks
  "u_config_registers/reply_word[12]$_DFFE_PN0P_",        # reply bits 15:12 were constant in release 1.0
  "u_config_registers/reply_word[13]$_DFFE_PN0P_",        # and now carry the upper count bits,
  "u_config_registers/reply_word[14]$_DFFE_PN0P_",        # so they are new clock sinks
  "u_config_registers/reply_word[15]$_DFFE_PN0P_",
  "eco1_clock_*",                                         # clock buffer copies for the new sinks, on a clk_core leaf's input net
  # released cells left without a reader by the new reply cone
  "u_config_registers/_656_", "u_config_registers/_658_", "u_config_registers/_659_", "u_config_registers/_662_",
  "u_config_registers/_663_", "u_config_registers/_665_", "u_config_registers/_666_", "u_config_registers/_668_",
  "u_config_registers/_669_", "u_config_registers/_672_", "u_config_registers/_673_", "u_config_registers/_674_",
  "u_config_registers/_675_", "u_config_registers/_676_", "u_config_registers/_677_", "u_config_registers/_678_",
  "u_config_registers/_679_", "u_config_registers/_681_", "u_config_registers/_683_", "u_config_registers/_684_",
  "u_config_registers/_686_", "u_config_registers/_688_", "u_config_registers/_690_", "u_config_registers/_691_",
  "u_config_registers/_692_", "u_config_registers/_693_", "u_config_registers/_694_", "u_config_registers/_695_",
  "u_config_registers/_696_", "u_config_registers/_697_", "u_config_registers/_698_", "u_config_registers/_699_",
  "u_config_registers/_700_", "u_config_registers/_701_", "u_config_registers/_702_", "u_config_registers/_703_",
  "u_config_registers/_704_", "u_config_registers/_705_", "u_config_registers/_706_", "u_config_registers/_707_",
  "u_config_registers/_708_", "u_config_registers/_709_", "u_config_registers/_710_", "u_config_registers/_711_",
  "u_config_registers/_712_", "u_config_registers/_713_", "u_config_registers/_714_", "u_config_registers/_715_",
  "u_config_registers/_716_", "u_config_registers/_717_", "u_config_registers/_718_", "u_config_registers/_719_",
  "u_config_registers/_720_", "u_config_registers/_721_", "u_config_registers/_722_", "u_config_registers/_723_",
  "u_config_registers/_724_", "u_config_registers/_725_", "u_config_registers/_726_", "u_config_registers/_727_",
  "u_config_registers/_728_", "u_config_registers/_729_", "u_config_registers/_730_", "u_config_registers/_731_",
  "u_config_registers/_732_", "u_config_registers/_733_", "u_config_registers/_734_", "u_config_registers/_735_",
  "u_config_registers/_736_", "u_config_registers/_737_", "u_config_registers/_738_", "u_config_registers/_739_",
  "u_config_registers/_740_", "u_config_registers/_741_", "u_config_registers/_742_", "u_config_registers/_743_",
  "u_config_registers/_744_", "u_config_registers/_745_", "u_config_registers/_746_", "u_config_registers/_747_",
  "u_config_registers/_748_", "u_config_registers/_749_", "u_config_registers/_750_", "u_config_registers/_751_",
  "u_config_registers/_752_", "u_config_registers/_753_", "u_config_registers/_754_", "u_config_registers/_755_",
  "u_config_registers/_756_", "u_config_registers/_757_", "u_config_registers/_758_", "u_config_registers/_759_",
  "u_config_registers/_760_", "u_config_registers/_761_", "u_config_registers/_762_", "u_config_registers/_763_",
  "u_config_registers/_764_", "u_config_registers/_765_", "u_config_registers/_766_", "u_config_registers/_767_",
  "u_config_registers/_768_", "u_config_registers/_769_", "u_config_registers/_770_", "u_config_registers/_771_",
  "u_config_registers/_772_", "u_config_registers/_773_", "u_config_registers/_774_", "u_config_registers/_775_",
  "u_config_registers/_776_", "u_config_registers/_777_", "u_config_registers/_778_", "u_config_registers/_779_",
  "u_config_registers/_780_", "u_config_registers/_781_", "u_config_registers/_782_", "u_config_registers/_783_",
  "u_config_registers/_784_", "u_config_registers/_785_", "u_config_registers/_786_", "u_config_registers/_787_",
  "u_config_registers/_788_", "u_config_registers/_789_", "u_config_registers/_790_", "u_config_registers/_791_",
  "u_config_registers/_792_", "u_config_registers/_793_", "u_config_registers/_794_", "u_config_registers/_795_",
  "u_config_registers/_796_", "u_config_registers/_797_", "u_config_registers/_798_", "u_config_registers/_799_",
  "u_config_registers/_800_", "u_config_registers/_801_", "u_config_registers/_802_", "u_config_registers/_803_",
  "u_config_registers/_804_", "u_config_registers/_805_", "u_config_registers/_806_", "u_config_registers/_857_",
  "u_config_registers/_860__5", "u_config_registers/_861__6", "u_config_registers/_862__7", "u_config_registers/_863__8",
  "u_config_registers/place10559", "u_config_registers/place10826", "u_config_registers/place10827", "u_config_registers/place10828",
  "u_config_registers/place10829", "u_config_registers/place10830",
]
reason = "release 1.1 adds the parity error count, its registers, the upper reply bits and clock buffer copies, and removes the release cells that lose every reader"
