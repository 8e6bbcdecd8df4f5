design = "designs/grouper_split.json"

[[allow]]
what = "constant_output"
names = ["ray_q_data[156]", "ray_q_data[157]", "ray_q_data[158]", "ray_q_data[159]", "ray_q_data[160]",
  "ray_q_data[161]", "ray_q_data[162]", "ray_q_data[163]", "ray_q_data[164]", "ray_q_data[165]", "bk_data[32]",
  "bk_data[33]", "bk_data[34]", "bk_data[35]", "bk_data[36]", "bk_data[37]", "bk_data[38]", "bk_data[39]"]
reason = "the query's reserved bits and the record message's refinement byte, which both revisions drive as zero (Palisade-SVM interface, Depth split)"
