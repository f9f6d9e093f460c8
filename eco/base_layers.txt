# Digests of every layer but the wiring masks, written by eco/base_check.py --write
1/0 2abfd7ecc26cf48df43abbdd735b6a75e6ce8b783e4abbf7efeceda5d6afe9f8
1/22 8b7462bac090106afae3c186e8326b89e1186aaadf77d81617d93ff23e659f3f
1/23 aae3a0c94ae70d28d4849b54cc21300b99f57fe172e32a76ada93b5275cd3c7e
111/0 3f8d4ec06cad0f75d954b8040467ba1843bd6b78ee10fec6586005b08976a400
14/0 0a9350205217d2a5c9f42528c0f7c00a72fdf3d7c70a6290de1e075bd2bcce48
16/0 e314104f9087e3d86db4f3dc7d3cdc8da722df88ec0e0f694aed0713f3ca6427
189/4 cc03a5f5b3139d32505df416b448f5061731bfcab8d074f3bfaa2f872427d188
235/4 32f3f47357b91b5fff5dbd5c16e5b39d51efbf5aa98efc2a0915ebd99274dda9
25/0 c00717acc7a34488628c372f9cd02762e99cbc6b49f323b110627f0088c7ba6e
28/0 fcdaa35c846ef36a08624d01876078c64b46b5f33c39dd390e80c9becee9c57f
31/0 0f2070b7537d2e8d57fab5d8fa3ae6fc8621d5732386dcc7219875600f9e09e5
39/0 f7fcdc072ea7995b6a667580e0b9452a4bcbd9d133dcbcc155c588b2d8aa0636
39/4 f2706afba27ba0c9ee7e3ba070b074bab4a6b752005709629071b964ed2ca336
40/0 0460bdc4df5016343f171dd610530e53262cac92e85655a0451de82666450551
41/0 e90fef66d9de18393faa87953c2e4737fe738574721680cf4d0f0a756534f4b0
44/0 892b479c26f2e41fe0192b9a9ab379b86eec5316b29ba6bd1cc0a50fdda8d533
5/0 8b1b9a494f778f5cf15da424a90e8f826a094e8720c40e43f2ab78180d0fbf46
5/22 789da1478ad3242c89310583cfbaac6143adae0b7ec14efeec5132e63a18843d
5/23 aae3a0c94ae70d28d4849b54cc21300b99f57fe172e32a76ada93b5275cd3c7e
6/0 886cd65a5ca118a358ea6df8c396902a30f8afb055bca02eef81eae4f92b8afa
63/0 e725422b128a06c2a86ac1dd6182cfca664bee661bdca69577f085bfcee6b280
9/0 e225d46d4d74a0cf0a32bbd9de09ff9c3633fa2b272f8a747ccaa1cd679b00c9
99/31 d7768e5414fdf7c03db3cf040cca03f113bbf2578824e271b2ba554b8eb95ad3
