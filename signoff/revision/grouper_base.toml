design = "designs/grouper.json"

[[allow]]
what = "unread_input"
names = ["cfg_split_threshold"]
reason = "the depth-split threshold is read only by the final revision; the pin is kept so both revisions have identical pins"

[[allow]]
what = "constant_output"
names = ["ray_q_data[146]", "ray_q_data[147]", "ray_q_data[148]", "ray_q_data[149]", "ray_q_data[150]",
  "ray_q_data[151]", "ray_q_data[152]", "ray_q_data[153]", "ray_q_data[154]", "ray_q_data[155]", "ray_q_data[156]",
  "ray_q_data[157]", "ray_q_data[158]", "ray_q_data[159]", "ray_q_data[160]", "ray_q_data[161]", "ray_q_data[162]",
  "ray_q_data[163]", "ray_q_data[164]", "ray_q_data[165]", "bk_data[32]", "bk_data[33]", "bk_data[34]",
  "bk_data[35]", "bk_data[36]", "bk_data[37]", "bk_data[38]", "bk_data[39]"]
reason = "the depth-split fields of the query and the record message, which the base revision drives as zero and the final revision fills"
