design = "designs/palisade_split.json"

[[crossing]]
scheme = "static"
from = ["u_grouper.bk_data[32]", "u_grouper.bk_data[33]", "u_grouper.bk_data[34]", "u_grouper.bk_data[35]",
  "u_grouper.bk_data[36]", "u_grouper.bk_data[37]", "u_grouper.bk_data[38]", "u_grouper.bk_data[39]",
  "u_grouper.ray_q_data[156]", "u_grouper.ray_q_data[157]", "u_grouper.ray_q_data[158]", "u_grouper.ray_q_data[159]",
  "u_grouper.ray_q_data[160]", "u_grouper.ray_q_data[161]", "u_grouper.ray_q_data[162]", "u_grouper.ray_q_data[163]",
  "u_grouper.ray_q_data[164]", "u_grouper.ray_q_data[165]"]
reason = "the query's reserved bits and the record message's refinement byte, which both revisions tie to zero in the grouper; they never switch"
